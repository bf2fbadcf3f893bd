`verilator_config
// The kit models are read only to resolve the cells that the RTL instantiates.
lint_off -file "*/platforms/asap7/verilog/*"
