// ============================================================================
// lint.vlt : lint waivers for the kit's simulation models
// ============================================================================

`verilator_config

// Kit models are read in place and are not the project's code
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
