# Survivor 14 of the partition's mutants check, 'rtl/srx_line_reader.sv:135: u_reader.tag_new is never reset'. Every flop of both copies starts from any value.
# equivalent: the outputs equal the original's out of reset, when pclk_rst_n starts low and rises only at a pclk edge after an edge that saw it low, scan_en and test_mode are low, and rd_go, rd_req and the ctl pulses are low during reset.
# loose_reset (pclk_rst_n may rise at any step) and wrong_copy (tag_new also masked by tag_line[0]) must end in a counterexample.
[tasks]
equivalent
loose_reset
wrong_copy

[options]
mode prove
multiclock on
timeout 300

[engines]
abc pdr

[script]
read -formal clock_gate_cell.sv
read -formal -sv srx_sync.sv srx_clock_gate.sv srx_line_reader.sv
~wrong_copy: read -formal -sv reader_tag_new.sv
wrong_copy: read -formal -sv reader_tag_new_wrong.sv
loose_reset: read -define LOOSE_RESET
read -formal -sv reader_miter.sv
prep -top reader_miter
flatten
techmap t:$shiftx t:$shift t:$bmux t:$pmux
opt -fast
setundef -anyseq

[files]
clock_gate_cell.sv
reader_miter.sv
../../rtl/srx_sync.sv
../../rtl/srx_clock_gate.sv
../../rtl/srx_line_reader.sv
../../build/proofs/mutants/reader_tag_new.sv
../../build/proofs/mutants/reader_tag_new_wrong.sv
