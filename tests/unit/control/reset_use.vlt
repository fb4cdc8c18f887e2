`verilator_config

// The adjacency request takes the core reset at a clock edge and the other control registers take it at
// once, so the reset net is used both ways by design.
lint_off -rule SYNCASYNCNET -file "*rtl/csr.sv" -match "*'rst_n'*"
