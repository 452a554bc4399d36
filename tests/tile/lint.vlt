`verilator_config
// The package also holds the top's constants, which the tile never reads.
lint_off -rule UNUSEDPARAM -file "*mlse_pkg.sv"
