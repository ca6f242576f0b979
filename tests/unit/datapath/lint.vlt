`verilator_config
lint_off -file "*/sg13g2_sram/verilog/*"
