read_slang sgc_pkg.sv clock_gate_stub.sv encoder.sv mutant.sv wrapper.sv --top gold --top gate
proc
memory
opt_clean
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
