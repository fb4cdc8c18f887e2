`verilator_config

// The kit's cell and memory models are read in place and are not ours to lint.
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"

// These warnings on the models escape the file match, so match their text.
lint_off -rule UNDRIVEN -file "*" -match "*'notifier'*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "*'notifier'*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "*_ACCESS'*"
lint_off -rule MULTIDRIVEN -file "*" -match "*i_SRAM_2P_behavioral_bm_bist.mem_arr*"
