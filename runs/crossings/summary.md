# Clock crossings

4864 crossing paths: 4862 pass, 0 fail, 0 unclassified, 2 open (no capture window known).

## Clocks

| Clock | Root net | Period (ns) |
|---|---|---|
| dac_clk | `dac_clk` | 9.998 |
| dac_ref_clk | `dac_ref_clk$TRELLIS_IO_IN` | 9.999 |
| eclk | `u_clocks.eclk_pll` | not known |
| osc_clk | `osc_clk$TRELLIS_IO_IN` | not known |
| res_clk | `res_clk` | 19.998 |
| rx_clk | `rx_clk$TRELLIS_IO_IN` | 8.000 |
| sdram_clk | `sdram_clk` | 10.000 |
| sys_clk | `sys_clk` | 20.000 |
| tx_clk | `tx_clk` | 8.000 |
| tx_clk90 | `tx_clk90` | not known |
| u_clocks.usb_feedback_pll | `u_clocks.usb_feedback_pll` | not known |
| usb_clk | `usb_clk` | 16.666 |
| usb_clkout$TRELLIS_IO_IN | `usb_clkout$TRELLIS_IO_IN` | not known |

## Clock pairs

| From | To | Paths | Destination cells | Worst delay (ns) | Least margin (ns) | Status |
|---|---|---|---|---|---|---|
| dac_clk | sys_clk | 4 | 4 | 2.593 | 17.407 | pass |
| dac_clk | tx_clk | 1 | 1 | 1.225 | 6.775 | pass |
| dac_ref_clk | sys_clk | 1 | 1 | 0.917 | 19.083 | pass |
| res_clk | dac_clk | 263 | 132 | 2.530 | 9.076 | pass |
| res_clk | eclk | 2 | 2 | 1.382 | no bound | open |
| res_clk | sdram_clk | 12 | 12 | 2.713 | 7.287 | pass |
| res_clk | sys_clk | 425 | 425 | 4.205 | 15.795 | pass |
| rx_clk | sys_clk | 174 | 94 | 5.148 | 1.057 | pass |
| sdram_clk | res_clk | 14 | 14 | 4.718 | 15.280 | pass |
| sdram_clk | sys_clk | 60 | 60 | 4.343 | 15.657 | pass |
| sdram_clk | usb_clk | 14 | 14 | 3.775 | 12.891 | pass |
| sys_clk | dac_clk | 2 | 2 | 2.469 | 7.529 | pass |
| sys_clk | dac_ref_clk | 2 | 2 | 4.032 | 5.967 | pass |
| sys_clk | res_clk | 3268 | 313 | 5.524 | 14.474 | pass |
| sys_clk | rx_clk | 18 | 14 | 3.414 | 4.586 | pass |
| sys_clk | sdram_clk | 206 | 204 | 5.877 | 4.123 | pass |
| sys_clk | tx_clk | 14 | 12 | 6.583 | 1.417 | pass |
| sys_clk | usb_clk | 16 | 14 | 6.680 | 9.986 | pass |
| tx_clk | sys_clk | 312 | 84 | 7.058 | 2.454 | pass |
| usb_clk | sdram_clk | 44 | 44 | 2.283 | 7.717 | pass |
| usb_clk | sys_clk | 12 | 12 | 1.671 | 18.329 | pass |

## Buses

| From | To | Bus | Bits | Class | Worst delay (ns) | Bound (ns) | Skew (ns) | Skew bound (ns) | Status |
|---|---|---|---|---|---|---|---|---|---|
| dac_clk | sys_clk | `u_dac_tx.aligned_sync` | 1 | synchronizer | 2.152 | 20.000 | - | - | pass |
| dac_clk | sys_clk | `u_dac_tx.realign_sync` | 1 | synchronizer | 1.558 | 20.000 | - | - | pass |
| dac_clk | sys_clk | `u_resets.u_res_running.stage` | 2 | reset synchronizer | 2.593 | 20.000 | 0.000 | 9.998 | pass |
| dac_clk | tx_clk | `u_dpll.u_capture.toggle_sync` | 1 | synchronizer | 1.225 | 8.000 | - | - | pass |
| dac_ref_clk | sys_clk | `u_dac_monitor.monitor_sync` | 1 | synchronizer | 0.917 | 20.000 | - | - | pass |
| res_clk | dac_clk | `@rtl/dac/dac_tx.sv:118` | 131 | held | 2.530 | 30.000 | 1.388 | 19.998 | pass |
| res_clk | dac_clk | `u_dac_tx.select_sync` | 1 | synchronizer | 0.922 | 9.998 | - | - | pass |
| res_clk | eclk | `u_clocks.u_eclk_div.u_clkdiv` | 1 | clock control | 1.236 | - | - | - | open |
| res_clk | eclk | `u_clocks.u_eclk_sync.u_eclksync` | 1 | clock control | 1.382 | - | - | - | open |
| res_clk | sdram_clk | `u_trace.sample_rst` | 1 | reset synchronizer | 2.713 | 10.000 | - | - | pass |
| res_clk | sdram_clk | `u_trace.u_sample_fifo.write_gray_sync` | 10 | synchronizer | 1.423 | 10.000 | 0.310 | 19.998 | pass |
| res_clk | sdram_clk | `u_trace.u_sample_reset.stage` | 1 | reset synchronizer | 2.713 | 10.000 | - | - | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:28` | 4 | synchronizer | 1.424 | 20.000 | 0.346 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:47` | 280 | held | 2.615 | 20.000 | 1.639 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:47` | 8 | synchronizer | 2.175 | 20.000 | 1.119 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/sys/reset_sync.sv:9` | 1 | reset synchronizer | 2.525 | 20.000 | - | - | pass |
| res_clk | sys_clk | `@rtl/timing/dpll.sv:346` | 90 | held | 1.592 | 20.000 | 0.821 | 19.998 | pass |
| res_clk | sys_clk | `g_port[0].u_queue.res_rst_seen` | 2 | reset synchronizer | 4.205 | 20.000 | 0.997 | 19.998 | pass |
| res_clk | sys_clk | `g_port[0].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 0.943 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[1].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 0.908 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[2].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 1.104 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[3].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 1.018 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_dpll.ack_sync` | 1 | synchronizer | 1.323 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_resets.u_res_running.stage` | 1 | reset synchronizer | 2.525 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_trace.lost_sync` | 32 | synchronizer | 1.569 | 20.000 | 0.646 | 19.998 | pass |
| res_clk | sys_clk | `u_trace.sys_sample_rst` | 1 | reset synchronizer | 2.973 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_trace.u_sys_sample_reset.stage` | 1 | reset synchronizer | 2.973 | 20.000 | - | - | pass |
| rx_clk | sys_clk | `@rtl/mac/rx_bridge.sv:186` | 10 | synchronizer | 1.618 | 20.000 | 0.561 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.sfd_sync` | 1 | synchronizer | 0.943 | 2.000 | - | - | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB0` | 2 | held | 3.762 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB1` | 2 | held | 3.762 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB2` | 2 | held | 3.762 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB3` | 2 | held | 3.762 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB0` | 2 | held | 4.673 | 20.000 | 0.852 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB1` | 2 | held | 4.673 | 20.000 | 0.852 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB2` | 2 | held | 4.673 | 20.000 | 0.852 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB3` | 2 | held | 4.673 | 20.000 | 0.852 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB0` | 2 | held | 4.629 | 20.000 | 0.528 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB1` | 2 | held | 4.629 | 20.000 | 0.528 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB2` | 2 | held | 4.629 | 20.000 | 0.528 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB3` | 2 | held | 4.629 | 20.000 | 0.528 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB0` | 2 | held | 3.688 | 20.000 | 0.566 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB1` | 2 | held | 3.688 | 20.000 | 0.566 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB2` | 2 | held | 3.688 | 20.000 | 0.566 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB3` | 2 | held | 3.688 | 20.000 | 0.566 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB0` | 2 | held | 3.372 | 20.000 | 0.623 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB1` | 2 | held | 3.372 | 20.000 | 0.623 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB2` | 2 | held | 3.372 | 20.000 | 0.623 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB3` | 2 | held | 3.372 | 20.000 | 0.623 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB0` | 2 | held | 3.158 | 20.000 | 0.576 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB1` | 2 | held | 3.158 | 20.000 | 0.576 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB2` | 2 | held | 3.158 | 20.000 | 0.576 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB3` | 2 | held | 3.158 | 20.000 | 0.576 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB0` | 2 | held | 2.608 | 20.000 | 0.679 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB1` | 2 | held | 2.608 | 20.000 | 0.679 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB2` | 2 | held | 2.608 | 20.000 | 0.679 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB3` | 2 | held | 2.608 | 20.000 | 0.679 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB0` | 2 | held | 3.434 | 20.000 | 1.505 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB1` | 2 | held | 3.434 | 20.000 | 1.505 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB2` | 2 | held | 3.434 | 20.000 | 1.505 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB3` | 2 | held | 3.434 | 20.000 | 1.505 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB0` | 2 | held | 3.934 | 20.000 | 2.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB1` | 2 | held | 3.934 | 20.000 | 2.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB2` | 2 | held | 3.934 | 20.000 | 2.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB3` | 2 | held | 3.934 | 20.000 | 2.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB0` | 2 | held | 3.135 | 20.000 | 0.745 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB1` | 2 | held | 3.135 | 20.000 | 0.745 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB2` | 2 | held | 3.135 | 20.000 | 0.745 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB3` | 2 | held | 3.135 | 20.000 | 0.745 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB0` | 2 | held | 4.592 | 20.000 | 1.218 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB1` | 2 | held | 4.592 | 20.000 | 1.218 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB2` | 2 | held | 4.592 | 20.000 | 1.218 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB3` | 2 | held | 4.592 | 20.000 | 1.218 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB0` | 2 | held | 3.768 | 20.000 | 0.009 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB1` | 2 | held | 3.768 | 20.000 | 0.009 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB2` | 2 | held | 3.768 | 20.000 | 0.009 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB3` | 2 | held | 3.768 | 20.000 | 0.009 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB0` | 2 | held | 4.923 | 20.000 | 2.919 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB1` | 2 | held | 4.923 | 20.000 | 2.919 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB2` | 2 | held | 4.923 | 20.000 | 2.919 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB3` | 2 | held | 4.923 | 20.000 | 2.919 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB0` | 2 | held | 3.737 | 20.000 | 1.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB1` | 2 | held | 3.737 | 20.000 | 1.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB2` | 2 | held | 3.737 | 20.000 | 1.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB3` | 2 | held | 3.737 | 20.000 | 1.184 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB0` | 2 | held | 3.371 | 20.000 | 0.670 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB1` | 2 | held | 3.371 | 20.000 | 0.670 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB2` | 2 | held | 3.371 | 20.000 | 0.670 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB3` | 2 | held | 3.371 | 20.000 | 0.670 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB0` | 2 | held | 3.161 | 20.000 | 0.579 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB1` | 2 | held | 3.161 | 20.000 | 0.579 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB2` | 2 | held | 3.161 | 20.000 | 0.579 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB3` | 2 | held | 3.161 | 20.000 | 0.579 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB0` | 2 | held | 5.148 | 20.000 | 0.920 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB1` | 2 | held | 5.148 | 20.000 | 0.920 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB2` | 2 | held | 5.148 | 20.000 | 0.920 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB3` | 2 | held | 5.148 | 20.000 | 0.920 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB0` | 2 | held | 4.373 | 20.000 | 0.550 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB1` | 2 | held | 4.373 | 20.000 | 0.550 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB2` | 2 | held | 4.373 | 20.000 | 0.550 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB3` | 2 | held | 4.373 | 20.000 | 0.550 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB0` | 2 | held | 3.754 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB1` | 2 | held | 3.754 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB2` | 2 | held | 3.754 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB3` | 2 | held | 3.754 | 20.000 | 1.661 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB0` | 2 | held | 4.371 | 20.000 | 0.994 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB1` | 2 | held | 4.371 | 20.000 | 0.994 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB2` | 2 | held | 4.371 | 20.000 | 0.994 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB3` | 2 | held | 4.371 | 20.000 | 0.994 | 8.000 | pass |
| rx_clk | sys_clk | `u_resets.rx_monitor_sync` | 1 | synchronizer | 0.937 | 20.000 | - | - | pass |
| rx_clk | sys_clk | `u_rx_bridge.rx_rst_seen` | 2 | reset synchronizer | 1.823 | 20.000 | 0.000 | 8.000 | pass |
| sdram_clk | res_clk | `u_trace.res_side_rst` | 1 | reset synchronizer | 4.718 | 19.998 | - | - | pass |
| sdram_clk | res_clk | `u_trace.tag_sync` | 2 | synchronizer | 0.914 | 19.998 | 0.006 | 10.000 | pass |
| sdram_clk | res_clk | `u_trace.u_res_side_reset.stage` | 1 | reset synchronizer | 4.718 | 19.998 | - | - | pass |
| sdram_clk | res_clk | `u_trace.u_sample_fifo.read_gray_sync` | 10 | synchronizer | 1.363 | 19.998 | 0.578 | 10.000 | pass |
| sdram_clk | sys_clk | `@rtl/trace/trace_unit.sv:258` | 54 | held | 1.629 | 20.000 | 0.854 | 10.000 | pass |
| sdram_clk | sys_clk | `u_trace.record_ack_sync` | 1 | synchronizer | 1.330 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.status_request_sync` | 1 | synchronizer | 0.775 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.sys_sample_rst` | 1 | reset synchronizer | 4.123 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.sys_side_rst` | 1 | reset synchronizer | 4.343 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.u_sys_sample_reset.stage` | 1 | reset synchronizer | 4.123 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.u_sys_side_reset.stage` | 1 | reset synchronizer | 4.343 | 20.000 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.ready_sync` | 1 | synchronizer | 1.416 | 16.666 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.u_readout_fifo.write_gray_sync` | 11 | synchronizer | 1.391 | 16.666 | 0.616 | 10.000 | pass |
| sdram_clk | usb_clk | `u_trace.u_usb_side_reset.stage` | 1 | reset synchronizer | 3.775 | 16.666 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.usb_side_rst` | 1 | reset synchronizer | 3.775 | 16.666 | - | - | pass |
| sys_clk | dac_clk | `rst_dac` | 1 | reset synchronizer | 2.469 | 9.998 | - | - | pass |
| sys_clk | dac_clk | `u_resets.u_dac.stage` | 1 | reset synchronizer | 2.129 | 9.998 | - | - | pass |
| sys_clk | dac_ref_clk | `rst_ref` | 1 | reset synchronizer | 4.032 | 9.999 | - | - | pass |
| sys_clk | dac_ref_clk | `u_resets.u_ref.stage` | 1 | reset synchronizer | 3.806 | 9.999 | - | - | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:28` | 8 | synchronizer | 1.424 | 19.998 | 0.368 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:47` | 160 | held | 2.426 | 19.998 | 1.655 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:47` | 4 | synchronizer | 1.424 | 19.998 | 0.356 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/timing/dac_timebase.sv:65` | 45 | held | 5.524 | 19.998 | 3.978 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/trace/trace_unit.sv:282` | 2 | held | 2.020 | 19.998 | 0.222 | 20.000 | pass |
| sys_clk | res_clk | `g_port[0].u_queue.sys_rst_seen` | 2 | reset synchronizer | 4.507 | 19.998 | 0.850 | 20.000 | pass |
| sys_clk | res_clk | `g_port[0].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 0.914 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[1].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 1.126 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[2].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 1.159 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[3].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 1.123 | 19.998 | - | - | pass |
| sys_clk | res_clk | `rst_res` | 1 | reset synchronizer | 2.738 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_resets.u_res.stage` | 1 | reset synchronizer | 2.738 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_timebase.msg_hold_held` | 1 | held | 2.011 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_timebase.msg_ratio_held` | 40 | held | 2.013 | 19.998 | 1.160 | 20.000 | pass |
| sys_clk | res_clk | `u_timebase.msg_sum_low` | 44 | held | 5.412 | 19.998 | 2.799 | 20.000 | pass |
| sys_clk | res_clk | `u_timebase.toggle_sync` | 1 | synchronizer | 0.963 | 19.998 | - | - | pass |
| sys_clk | rx_clk | `@rtl/mac/rx_bridge.sv:83` | 10 | synchronizer | 1.668 | 8.000 | 0.608 | 20.000 | pass |
| sys_clk | rx_clk | `rst_rx` | 1 | reset synchronizer | 3.347 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_resets.u_rx.stage` | 1 | reset synchronizer | 3.347 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_resets.u_rx_divider.stage` | 1 | reset synchronizer | 3.414 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_rx_bridge.wr_clear` | 1 | reset synchronizer | 2.704 | 8.000 | - | - | pass |
| sys_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:260` | 15 | held | 2.301 | 10.000 | 0.620 | 20.000 | pass |
| sys_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:365` | 23 | held | 2.128 | 10.000 | 0.601 | 20.000 | pass |
| sys_clk | sdram_clk | `rst_sdram` | 1 | reset synchronizer | 5.877 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_resets.u_sdram.stage` | 1 | reset synchronizer | 5.877 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.enable_sync` | 1 | synchronizer | 1.125 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.load_sync` | 1 | synchronizer | 1.151 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.record_sync` | 1 | synchronizer | 1.018 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.start_sync` | 1 | synchronizer | 1.167 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.status_ack_sync` | 1 | synchronizer | 0.785 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.status_now` | 158 | held | 2.971 | 10.000 | 2.196 | 20.000 | pass |
| sys_clk | sdram_clk | `u_trace.stop_sync` | 1 | synchronizer | 1.437 | 10.000 | - | - | pass |
| sys_clk | tx_clk | `@rtl/mac/tx_bridge.sv:87` | 7 | synchronizer | 1.588 | 8.000 | 0.532 | 20.000 | pass |
| sys_clk | tx_clk | `rst_tx` | 1 | reset synchronizer | 6.583 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_dpll.u_capture.parity_sync` | 1 | synchronizer | 0.914 | 3.500 | - | - | pass |
| sys_clk | tx_clk | `u_mac_tx.rd_clear` | 1 | reset synchronizer | 2.899 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_mac_tx.u_bridge.sys_rst_seen` | 1 | reset synchronizer | 2.899 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_resets.u_tx.stage` | 1 | reset synchronizer | 6.166 | 8.000 | - | - | pass |
| sys_clk | usb_clk | `@rtl/sys/reset_sync.sv:9` | 1 | reset synchronizer | 6.680 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_resets.u_usb.stage` | 1 | reset synchronizer | 6.680 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_answer_fifo.write_gray_sync` | 5 | synchronizer | 1.301 | 16.666 | 0.388 | 20.000 | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_command_fifo.read_gray_sync` | 5 | synchronizer | 1.163 | 16.666 | 0.388 | 20.000 | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_usb_reset.stage` | 1 | reset synchronizer | 6.596 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_usb_bridge.usb_rst` | 1 | reset synchronizer | 6.596 | 16.666 | - | - | pass |
| tx_clk | sys_clk | `@rtl/mac/mac_tx.sv:86` | 2 | synchronizer | 1.546 | 4.000 | 0.266 | 8.000 | pass |
| tx_clk | sys_clk | `@rtl/timing/dpll.sv:331` | 76 | held | 7.058 | 20.000 | 3.647 | 8.000 | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.event_sync` | 1 | synchronizer | 1.383 | 10.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.known_sync` | 1 | synchronizer | 1.851 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.tx_stopped` | 1 | reset synchronizer | 3.425 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.u_tx_stopped.stage` | 1 | reset synchronizer | 3.425 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_mac_tx.u_bridge.tx_rst_seen` | 2 | reset synchronizer | 4.724 | 20.000 | 0.000 | 8.000 | pass |
| usb_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:383` | 30 | held | 1.854 | 10.000 | 0.776 | 16.666 | pass |
| usb_clk | sdram_clk | `u_trace.readout_rst` | 1 | reset synchronizer | 2.283 | 10.000 | - | - | pass |
| usb_clk | sdram_clk | `u_trace.request_sync` | 1 | synchronizer | 0.778 | 10.000 | - | - | pass |
| usb_clk | sdram_clk | `u_trace.u_readout_fifo.read_gray_sync` | 11 | synchronizer | 1.323 | 10.000 | 0.409 | 16.666 | pass |
| usb_clk | sdram_clk | `u_trace.u_readout_reset.stage` | 1 | reset synchronizer | 2.283 | 10.000 | - | - | pass |
| usb_clk | sys_clk | `u_usb_bridge.crossing_rst` | 1 | reset synchronizer | 1.671 | 20.000 | - | - | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_answer_fifo.read_gray_sync` | 5 | synchronizer | 0.934 | 20.000 | 0.157 | 16.666 | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_command_fifo.write_gray_sync` | 5 | synchronizer | 1.111 | 20.000 | 0.187 | 16.666 | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_crossing_reset.stage` | 1 | reset synchronizer | 1.671 | 20.000 | - | - | pass |

## Not checked

Interconnect arcs whose SDF delay differs from the router delay, where the larger is used: 2 of 238666, first u_resets.u_usb.async_reset_LUT4_Z/F -> u_resets.u_usb.stage_TRELLIS_FF_DI/LSR 164 ps in the SDF, 147 ps from the router.
Cells with no timing arc in the SDF, which end every path: CLKDIVF (1), EHXPLLL (3).
Paths into flip-flop pins that nextpnr does not check: 0.
Clock network delays are left out of the path delays and kept in the bus skew.
