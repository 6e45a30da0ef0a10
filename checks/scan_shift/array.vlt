`verilator_config
// Verilated once as a separate block, because 16 flattened copies take minutes
// to convert.
hier_block -module "sod_tile"
