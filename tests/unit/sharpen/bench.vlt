`verilator_config
// The kit's memory model is outside the project and is not linted here.
lint_off -file "*/sg13g2_sram/verilog/*"
