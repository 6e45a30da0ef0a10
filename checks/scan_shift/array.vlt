`verilator_config
// Verilated once as a block of its own, since 16 flattened copies take minutes to convert
hier_block -module "sod_tile"
