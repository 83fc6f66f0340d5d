[options]
mode bmc
depth 8
multiclock on
expect fail

[engines]
smtbmc yices

[script]
read_slang --top transmit_miter -f transmit.f
prep -top transmit_miter
chformal -remove t:$check a:src=*rob_tx_queue.sv* %i
setundef -zero -init

[files]
transmit.f
rob_pkg.sv
rob_crc_pkg.sv
ICGx1_ASAP7_75t_R.sv
rob_clk_gate.sv
rob_crc32.sv
rob_tx_queue.sv
rob_framer.sv
rob_framer_mutant.sv
transmit_miter.sv
