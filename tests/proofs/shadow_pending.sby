# Survivor 103 of the partition's mutants check, 'rtl/srx_cfg_shadow.sv:100: bit 0 of a constant inverted in 'pending <= 1'b0;''. Every flop of both copies starts from any value.
# equivalent: trim and width equal the original's from the first lclk edge on, when both resets start low and test_enable is low.
# free_test_enable (test_enable left free) and wrong_copy (an arriving update no longer sets pending) must end in a counterexample.
[tasks]
equivalent
free_test_enable
wrong_copy

[options]
mode prove
multiclock on
timeout 300

[engines]
abc pdr

[script]
read -formal clock_gate_cell.sv
read -formal -sv srx_sync.sv srx_clock_gate.sv srx_cfg_shadow.sv
~wrong_copy: read -formal -sv shadow_pending.sv
wrong_copy: read -formal -sv shadow_pending_wrong.sv
free_test_enable: read -define FREE_TEST_ENABLE
read -formal -sv shadow_miter.sv
prep -top shadow_miter

[files]
clock_gate_cell.sv
shadow_miter.sv
../../rtl/srx_sync.sv
../../rtl/srx_clock_gate.sv
../../rtl/srx_cfg_shadow.sv
../../build/proofs/mutants/shadow_pending.sv
../../build/proofs/mutants/shadow_pending_wrong.sv
