`verilator_config

// outputs left open by name, because the instance has no use for them
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock/clock_ctrl.sv" -match "*'clock_os?'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/queue/symbol_queue.sv" -match "*'src_load'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/queue/symbol_queue.sv" -match "*'dst_update'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpd_top.sv" -match "*'tod_frac'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpd_port.sv" -match "*'obs_*'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpd_top.sv" -match "*'aligned'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/trace/trace_unit.sv" -match "*'write_level'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/trace/trace_unit.sv" -match "*'write_ready'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/trace/trace_unit.sv" -match "*'read_level'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/usb/usb_bridge.sv" -match "*'*_level'"

// the catch flop of a clear_sync, read only where the other side must stay in reset until the
// clear has been taken
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv" -match "*'pending'"

// register slave strobes of a window that has neither a read side effect nor a slow read
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv" -match "*'read'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv" -match "*'late_read'"

// the generated register package names every register and field, and each decoder reads only its own
lint_off -rule UNUSEDPARAM -file "*rtl/rpd_regs_pkg.sv"

// read only in the SYNTHESIS branch, which lint does not elaborate
lint_off -rule UNUSEDPARAM -file "*rtl/wrap/rpd_pll.sv" -match "*'USER_FEEDBACK'"

// register windows without a writable field: a write clears counters and carries no data
lint_off -rule UNUSEDSIGNAL -file "*rtl/parser/payload_parser.sv" -match "*'reg_wdata'"

// a port window write clears a counter, and DELAY_TRIM keeps bits 15:0 of it
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue/symbol_queue.sv" -match "*'reg_wdata'*"

// Simulation check only. The commit count it is compared with covers one frame of at most
// 368 words in 9 bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue/symbol_queue.sv" -match "*'uncommitted_words'*"

// the grid check compares whole sample periods, so the fraction of the gap is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/sched/launch_scheduler.sv" -match "*'gap'*"

// sample time is kept modulo 2^44 samples, which the top seconds bits cannot change
lint_off -rule UNUSEDSIGNAL -file "*rtl/parser/sample_time_convert.sv" -match "*'seconds'*"

// observation signals, read by the top-level testbench through the hierarchy
lint_off -rule UNUSEDSIGNAL -file "*rtl/timing/dpll.sv" -match "*'obs_step'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timing/dpll.sv" -match "*'obs_path_lost'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/timing/dpll.sv" -match "*'phase_faults'"

// the B input enable acts only with B_REG set, and every instance leaves it clear
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/rpd_mult18.sv" -match "*'b_enable'"

// every window gets the master bit of its own accesses, and only the 1588 clock reads it
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpd_top.sv" -match "*'slave_master'*"

// the top-level parameter takes the package value as its default and overrides it by design
lint_off -rule VARHIDDEN -file "*rtl/rpd_top.sv" -match "*'SLOTS_PER_CAPTURE'"

// reset_sync outputs, released in their own clock, also read as "in reset" terms that keep a
// port from accepting a transfer while the logic behind it is in reset
lint_off -rule SYNCASYNCNET -file "*rtl/trace/trace_unit.sv" -match "*'rpd_top.u_trace.*_rst'"
lint_off -rule SYNCASYNCNET -file "*rtl/usb/usb_bridge.sv" -match "*'rpd_top.u_usb_bridge.*_rst'"
// the tx_clk reset is also sampled by the transmit FIFO's sys_clk synchronizer, which holds the
// write side clear until the reset has ended
lint_off -rule SYNCASYNCNET -file "*rtl/rpd_top.sv" -match "*'rpd_top.rst_tx'"

// sub-word loads read the low half of the shifted word only
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'load_shifted'*"

// the 66-bit product of two 33-bit operands, of which MUL and MULH* take bits 63:0
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'product'*"

// the memory is 32 KB of words addressed by bits 14:2; a fetch from outside it halts on the pc
// in decode, and a misaligned target halts before it is fetched
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'fetch_address'*"

// the fetch sums in decode are formed from bit 0 so that the word address takes the carry
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'decode_branch'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cpu/cpu_core.sv" -match "*'decode_other'*"

// the rounding offset enters at the head of the chain, so the bits below the output LSB are dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/resampler/resampler.sv" -match "*'total'*"
