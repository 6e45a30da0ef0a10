# Written by flow/sod_tile/eco_frozen.py from the released tile netlist; do not edit

[frozen]
start = "build/sod_tile/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = [
  "u_reorder.g_position*.pair*",
  "_23176_",
  "_23177_",
  "_23178_",
  "_23179_",
  "_23180_",
  "_23181_",
  "_23182_",
  "_23183_",
  "_23184_",
  "_23185_",
  "_23186_",
  "_23187_",
  "_23188_",
  "_23189_",
  "_23190_",
  "_23191_",
  "_23192_",
  "_23193_",
  "_23194_",
  "_23195_",
  "_23196_",
  "_23197_",
  "_23198_",
  "_23199_",
  "_23200_",
  "_23201_",
  "_23202_",
  "_23203_",
  "_23204_",
  "_23205_",
  "_23206_",
  "_23207_",
  "_23208_",
  "_23209_",
  "_23210_",
  "_23211_",
  "_23212_",
  "_23213_",
  "_23214_",
  "_23215_",
  "_23216_",
  "_23217_",
  "_23218_",
  "_23219_",
  "_23220_",
  "_23221_",
  "_23222_",
  "_23223_",
  "_23224_",
  "_23225_",
  "_23226_",
  "_23227_",
  "_23228_",
  "_23229_",
  "_23230_",
  "_23231_",
  "_23232_",
  "_23233_",
  "_23234_",
  "_23235_",
  "_23236_",
  "_23237_",
  "_23238_",
  "_23239_",
  "_23240_",
  "_23241_",
  "_23242_",
  "_23243_",
  "_23244_",
  "_23245_",
  "_23246_",
  "_23247_",
  "_23248_",
  "_23249_",
  "_23250_",
  "_23251_",
  "_23252_",
  "_23254_",
  "_23256_",
  "_23257_",
  "_23258_",
  "_23259_",
  "_23260_",
  "_23261_",
  "_23262_",
  "_23263_",
  "_23264_",
  "_23265_",
  "_23266_",
  "_23267_",
  "_23268_",
  "_23269_",
  "_23270_",
  "_23271_",
  "_23272_",
  "_23273_",
  "_23274_",
  "_23275_",
  "_23276_",
  "_23277_",
  "_23278_",
  "_23279_",
  "_23280_",
  "_23282_",
  "_23283_",
  "_23284_",
  "_23285_",
  "_23287_",
  "_23289_",
  "_23291_",
  "_23294_",
  "_23295_",
  "_23296_",
  "_23298_",
  "_23299_",
  "_23300_",
  "_23301_",
  "_23302_",
  "_23303_",
  "_23304_",
  "_23305_",
  "_23306_",
  "_23307_",
  "_23308_",
  "_23309_",
  "_23310_",
  "_23311_",
  "_23312_",
  "_23313_",
  "_23314_",
  "rebuffer1498",
  "rebuffer1499",
  "rebuffer1500",
  "rebuffer1501",
  "rebuffer1502",
  "rebuffer1503",
  "rebuffer1512",
  "rebuffer1528",
  "rebuffer1529",
  "rebuffer1530",
  "rebuffer1531",
  "rebuffer1532",
  "rebuffer1533",
  "rebuffer1534",
  "rebuffer1535",
  "rebuffer1536",
  "rebuffer1540",
  "rebuffer1542",
  "rebuffer1544",
  "rebuffer1546",
  "rebuffer1547",
  "rebuffer1548",
  "rebuffer1553",
  "rebuffer1555",
  "rebuffer1557",
  "rebuffer1560",
  "rebuffer1561",
  "rebuffer1563",
  "rebuffer1565",
  "rebuffer1567",
  "rebuffer1568",
  "rebuffer1572",
  "rebuffer1573",
  "rebuffer1643",
  "rebuffer1644",
  "rebuffer2084",
  "rebuffer2085",
  "rebuffer2086",
  "remap2200",
]
reason = "the LLR pair registers of the reorder buffer take new cones from the LLR units, and the gates of their old cones are removed"
