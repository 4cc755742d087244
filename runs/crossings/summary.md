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
| dac_clk | sys_clk | 4 | 4 | 2.218 | 17.782 | pass |
| dac_clk | tx_clk | 1 | 1 | 0.937 | 7.063 | pass |
| dac_ref_clk | sys_clk | 1 | 1 | 1.018 | 18.982 | pass |
| res_clk | dac_clk | 263 | 132 | 2.191 | 8.980 | pass |
| res_clk | eclk | 2 | 2 | 1.475 | no bound | open |
| res_clk | sdram_clk | 12 | 12 | 2.996 | 7.004 | pass |
| res_clk | sys_clk | 425 | 425 | 3.929 | 16.071 | pass |
| rx_clk | sys_clk | 174 | 94 | 3.010 | 1.059 | pass |
| sdram_clk | res_clk | 14 | 14 | 5.283 | 14.715 | pass |
| sdram_clk | sys_clk | 60 | 60 | 4.520 | 15.480 | pass |
| sdram_clk | usb_clk | 14 | 14 | 3.542 | 13.124 | pass |
| sys_clk | dac_clk | 2 | 2 | 2.037 | 7.961 | pass |
| sys_clk | dac_ref_clk | 2 | 2 | 3.327 | 6.672 | pass |
| sys_clk | res_clk | 3268 | 313 | 5.496 | 14.502 | pass |
| sys_clk | rx_clk | 18 | 14 | 3.462 | 4.538 | pass |
| sys_clk | sdram_clk | 206 | 204 | 6.052 | 3.948 | pass |
| sys_clk | tx_clk | 14 | 12 | 5.823 | 2.177 | pass |
| sys_clk | usb_clk | 16 | 14 | 7.476 | 9.190 | pass |
| tx_clk | sys_clk | 312 | 84 | 7.320 | 2.457 | pass |
| usb_clk | sdram_clk | 44 | 44 | 1.699 | 8.301 | pass |
| usb_clk | sys_clk | 12 | 12 | 1.971 | 18.029 | pass |

## Buses

| From | To | Bus | Bits | Class | Worst delay (ns) | Bound (ns) | Skew (ns) | Skew bound (ns) | Status |
|---|---|---|---|---|---|---|---|---|---|
| dac_clk | sys_clk | `u_dac_tx.aligned_sync` | 1 | synchronizer | 1.344 | 20.000 | - | - | pass |
| dac_clk | sys_clk | `u_dac_tx.realign_sync` | 1 | synchronizer | 0.916 | 20.000 | - | - | pass |
| dac_clk | sys_clk | `u_resets.u_res_running.stage` | 2 | reset synchronizer | 2.218 | 20.000 | 0.000 | 9.998 | pass |
| dac_clk | tx_clk | `u_dpll.u_capture.toggle_sync` | 1 | synchronizer | 0.937 | 8.000 | - | - | pass |
| dac_ref_clk | sys_clk | `u_dac_monitor.monitor_sync` | 1 | synchronizer | 1.018 | 20.000 | - | - | pass |
| res_clk | dac_clk | `@rtl/dac/dac_tx.sv:118` | 131 | held | 2.191 | 30.000 | 0.948 | 19.998 | pass |
| res_clk | dac_clk | `u_dac_tx.select_sync` | 1 | synchronizer | 1.018 | 9.998 | - | - | pass |
| res_clk | eclk | `u_clocks.u_eclk_div.u_clkdiv` | 1 | clock control | 1.088 | - | - | - | open |
| res_clk | eclk | `u_clocks.u_eclk_sync.u_eclksync` | 1 | clock control | 1.475 | - | - | - | open |
| res_clk | sdram_clk | `u_trace.sample_rst` | 1 | reset synchronizer | 2.996 | 10.000 | - | - | pass |
| res_clk | sdram_clk | `u_trace.u_sample_fifo.write_gray_sync` | 10 | synchronizer | 1.189 | 10.000 | 0.241 | 19.998 | pass |
| res_clk | sdram_clk | `u_trace.u_sample_reset.stage` | 1 | reset synchronizer | 2.996 | 10.000 | - | - | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:28` | 4 | synchronizer | 1.377 | 20.000 | 0.299 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:47` | 280 | held | 2.387 | 20.000 | 1.336 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/queue/queue_crossing.sv:47` | 8 | synchronizer | 1.562 | 20.000 | 0.484 | 19.998 | pass |
| res_clk | sys_clk | `@rtl/sys/reset_sync.sv:9` | 1 | reset synchronizer | 2.098 | 20.000 | - | - | pass |
| res_clk | sys_clk | `@rtl/timing/dpll.sv:346` | 90 | held | 1.523 | 20.000 | 0.748 | 19.998 | pass |
| res_clk | sys_clk | `g_port[0].u_queue.res_rst_seen` | 2 | reset synchronizer | 3.929 | 20.000 | 0.731 | 19.998 | pass |
| res_clk | sys_clk | `g_port[0].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 1.018 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[1].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 0.937 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[2].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 0.918 | 20.000 | - | - | pass |
| res_clk | sys_clk | `g_port[3].u_queue.u_limit_crossing.ack_sync` | 1 | synchronizer | 0.775 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_dpll.ack_sync` | 1 | synchronizer | 1.322 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_resets.u_res_running.stage` | 1 | reset synchronizer | 2.098 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_trace.lost_sync` | 32 | synchronizer | 1.532 | 20.000 | 0.747 | 19.998 | pass |
| res_clk | sys_clk | `u_trace.sys_sample_rst` | 1 | reset synchronizer | 2.813 | 20.000 | - | - | pass |
| res_clk | sys_clk | `u_trace.u_sys_sample_reset.stage` | 1 | reset synchronizer | 2.813 | 20.000 | - | - | pass |
| rx_clk | sys_clk | `@rtl/mac/rx_bridge.sv:186` | 10 | synchronizer | 1.356 | 20.000 | 0.305 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.sfd_sync` | 1 | synchronizer | 0.941 | 2.000 | - | - | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB0` | 2 | held | 1.564 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB1` | 2 | held | 1.564 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB2` | 2 | held | 1.564 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.0$DPRAM_COMB3` | 2 | held | 1.564 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB0` | 2 | held | 2.115 | 20.000 | 0.073 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB1` | 2 | held | 2.115 | 20.000 | 0.073 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB2` | 2 | held | 2.115 | 20.000 | 0.073 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.1$DPRAM_COMB3` | 2 | held | 2.115 | 20.000 | 0.073 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB0` | 2 | held | 2.614 | 20.000 | 0.288 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB1` | 2 | held | 2.614 | 20.000 | 0.288 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB2` | 2 | held | 2.614 | 20.000 | 0.288 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.10$DPRAM_COMB3` | 2 | held | 2.614 | 20.000 | 0.288 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB0` | 2 | held | 1.943 | 20.000 | 0.182 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB1` | 2 | held | 1.943 | 20.000 | 0.182 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB2` | 2 | held | 1.943 | 20.000 | 0.182 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.11$DPRAM_COMB3` | 2 | held | 1.943 | 20.000 | 0.182 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB0` | 2 | held | 2.646 | 20.000 | 0.522 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB1` | 2 | held | 2.646 | 20.000 | 0.522 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB2` | 2 | held | 2.646 | 20.000 | 0.522 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.12$DPRAM_COMB3` | 2 | held | 2.646 | 20.000 | 0.522 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB0` | 2 | held | 2.808 | 20.000 | 0.167 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB1` | 2 | held | 2.808 | 20.000 | 0.167 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB2` | 2 | held | 2.808 | 20.000 | 0.167 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.13$DPRAM_COMB3` | 2 | held | 2.808 | 20.000 | 0.167 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB0` | 2 | held | 2.655 | 20.000 | 0.684 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB1` | 2 | held | 2.655 | 20.000 | 0.684 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB2` | 2 | held | 2.655 | 20.000 | 0.684 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.14$DPRAM_COMB3` | 2 | held | 2.655 | 20.000 | 0.684 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB0` | 2 | held | 1.968 | 20.000 | 0.677 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB1` | 2 | held | 1.968 | 20.000 | 0.677 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB2` | 2 | held | 1.968 | 20.000 | 0.677 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.15$DPRAM_COMB3` | 2 | held | 1.968 | 20.000 | 0.677 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB0` | 2 | held | 2.057 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB1` | 2 | held | 2.057 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB2` | 2 | held | 2.057 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.16$DPRAM_COMB3` | 2 | held | 2.057 | 20.000 | 0.265 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB0` | 2 | held | 2.656 | 20.000 | 0.323 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB1` | 2 | held | 2.656 | 20.000 | 0.323 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB2` | 2 | held | 2.656 | 20.000 | 0.323 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.17$DPRAM_COMB3` | 2 | held | 2.656 | 20.000 | 0.323 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB0` | 2 | held | 2.622 | 20.000 | 0.916 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB1` | 2 | held | 2.622 | 20.000 | 0.916 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB2` | 2 | held | 2.622 | 20.000 | 0.916 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.18$DPRAM_COMB3` | 2 | held | 2.622 | 20.000 | 0.916 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB0` | 2 | held | 2.152 | 20.000 | 0.441 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB1` | 2 | held | 2.152 | 20.000 | 0.441 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB2` | 2 | held | 2.152 | 20.000 | 0.441 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.19$DPRAM_COMB3` | 2 | held | 2.152 | 20.000 | 0.441 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB0` | 2 | held | 2.620 | 20.000 | 0.399 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB1` | 2 | held | 2.620 | 20.000 | 0.399 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB2` | 2 | held | 2.620 | 20.000 | 0.399 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.2$DPRAM_COMB3` | 2 | held | 2.620 | 20.000 | 0.399 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB0` | 2 | held | 2.814 | 20.000 | 1.142 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB1` | 2 | held | 2.814 | 20.000 | 1.142 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB2` | 2 | held | 2.814 | 20.000 | 1.142 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.3$DPRAM_COMB3` | 2 | held | 2.814 | 20.000 | 1.142 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB0` | 2 | held | 2.571 | 20.000 | 0.868 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB1` | 2 | held | 2.571 | 20.000 | 0.868 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB2` | 2 | held | 2.571 | 20.000 | 0.868 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.4$DPRAM_COMB3` | 2 | held | 2.571 | 20.000 | 0.868 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB0` | 2 | held | 3.010 | 20.000 | 1.475 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB1` | 2 | held | 3.010 | 20.000 | 1.475 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB2` | 2 | held | 3.010 | 20.000 | 1.475 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.5$DPRAM_COMB3` | 2 | held | 3.010 | 20.000 | 1.475 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB0` | 2 | held | 2.815 | 20.000 | 1.150 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB1` | 2 | held | 2.815 | 20.000 | 1.150 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB2` | 2 | held | 2.815 | 20.000 | 1.150 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.6$DPRAM_COMB3` | 2 | held | 2.815 | 20.000 | 1.150 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB0` | 2 | held | 1.944 | 20.000 | 0.147 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB1` | 2 | held | 1.944 | 20.000 | 0.147 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB2` | 2 | held | 1.944 | 20.000 | 0.147 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.7$DPRAM_COMB3` | 2 | held | 1.944 | 20.000 | 0.147 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB0` | 2 | held | 2.658 | 20.000 | 0.638 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB1` | 2 | held | 2.658 | 20.000 | 0.638 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB2` | 2 | held | 2.658 | 20.000 | 0.638 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.8$DPRAM_COMB3` | 2 | held | 2.658 | 20.000 | 0.638 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB0` | 2 | held | 2.015 | 20.000 | 0.307 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB1` | 2 | held | 2.015 | 20.000 | 0.307 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB2` | 2 | held | 2.015 | 20.000 | 0.307 | 8.000 | pass |
| rx_clk | sys_clk | `u_parser.stamp.0.9$DPRAM_COMB3` | 2 | held | 2.015 | 20.000 | 0.307 | 8.000 | pass |
| rx_clk | sys_clk | `u_resets.rx_monitor_sync` | 1 | synchronizer | 1.118 | 20.000 | - | - | pass |
| rx_clk | sys_clk | `u_rx_bridge.rx_rst_seen` | 2 | reset synchronizer | 1.662 | 20.000 | 0.000 | 8.000 | pass |
| sdram_clk | res_clk | `u_trace.res_side_rst` | 1 | reset synchronizer | 5.283 | 19.998 | - | - | pass |
| sdram_clk | res_clk | `u_trace.tag_sync` | 2 | synchronizer | 1.185 | 19.998 | 0.073 | 10.000 | pass |
| sdram_clk | res_clk | `u_trace.u_res_side_reset.stage` | 1 | reset synchronizer | 5.283 | 19.998 | - | - | pass |
| sdram_clk | res_clk | `u_trace.u_sample_fifo.read_gray_sync` | 10 | synchronizer | 1.176 | 19.998 | 0.412 | 10.000 | pass |
| sdram_clk | sys_clk | `@rtl/trace/trace_unit.sv:258` | 54 | held | 1.404 | 20.000 | 0.640 | 10.000 | pass |
| sdram_clk | sys_clk | `u_trace.record_ack_sync` | 1 | synchronizer | 1.131 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.status_request_sync` | 1 | synchronizer | 1.124 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.sys_sample_rst` | 1 | reset synchronizer | 4.520 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.sys_side_rst` | 1 | reset synchronizer | 4.287 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.u_sys_sample_reset.stage` | 1 | reset synchronizer | 4.520 | 20.000 | - | - | pass |
| sdram_clk | sys_clk | `u_trace.u_sys_side_reset.stage` | 1 | reset synchronizer | 4.287 | 20.000 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.ready_sync` | 1 | synchronizer | 1.911 | 16.666 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.u_readout_fifo.write_gray_sync` | 11 | synchronizer | 1.376 | 16.666 | 0.598 | 10.000 | pass |
| sdram_clk | usb_clk | `u_trace.u_usb_side_reset.stage` | 1 | reset synchronizer | 3.542 | 16.666 | - | - | pass |
| sdram_clk | usb_clk | `u_trace.usb_side_rst` | 1 | reset synchronizer | 3.542 | 16.666 | - | - | pass |
| sys_clk | dac_clk | `rst_dac` | 1 | reset synchronizer | 2.037 | 9.998 | - | - | pass |
| sys_clk | dac_clk | `u_resets.u_dac.stage` | 1 | reset synchronizer | 2.037 | 9.998 | - | - | pass |
| sys_clk | dac_ref_clk | `rst_ref` | 1 | reset synchronizer | 3.323 | 9.999 | - | - | pass |
| sys_clk | dac_ref_clk | `u_resets.u_ref.stage` | 1 | reset synchronizer | 3.327 | 9.999 | - | - | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:28` | 8 | synchronizer | 1.424 | 19.998 | 0.367 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:47` | 160 | held | 1.858 | 19.998 | 1.094 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/queue/queue_crossing.sv:47` | 4 | synchronizer | 1.530 | 19.998 | 0.473 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/timing/dac_timebase.sv:65` | 45 | held | 5.496 | 19.998 | 4.148 | 20.000 | pass |
| sys_clk | res_clk | `@rtl/trace/trace_unit.sv:282` | 2 | held | 1.852 | 19.998 | 0.028 | 20.000 | pass |
| sys_clk | res_clk | `g_port[0].u_queue.sys_rst_seen` | 2 | reset synchronizer | 3.928 | 19.998 | 0.206 | 20.000 | pass |
| sys_clk | res_clk | `g_port[0].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 0.775 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[1].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 1.131 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[2].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 0.931 | 19.998 | - | - | pass |
| sys_clk | res_clk | `g_port[3].u_queue.u_limit_crossing.request_sync` | 1 | synchronizer | 0.937 | 19.998 | - | - | pass |
| sys_clk | res_clk | `rst_res` | 1 | reset synchronizer | 2.052 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_resets.u_res.stage` | 1 | reset synchronizer | 2.052 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_timebase.msg_hold_held` | 1 | held | 2.452 | 19.998 | - | - | pass |
| sys_clk | res_clk | `u_timebase.msg_ratio_held` | 40 | held | 2.434 | 19.998 | 1.670 | 20.000 | pass |
| sys_clk | res_clk | `u_timebase.msg_sum_low` | 44 | held | 5.384 | 19.998 | 3.586 | 20.000 | pass |
| sys_clk | res_clk | `u_timebase.toggle_sync` | 1 | synchronizer | 1.599 | 19.998 | - | - | pass |
| sys_clk | rx_clk | `@rtl/mac/rx_bridge.sv:83` | 10 | synchronizer | 1.444 | 8.000 | 0.387 | 20.000 | pass |
| sys_clk | rx_clk | `rst_rx` | 1 | reset synchronizer | 3.462 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_resets.u_rx.stage` | 1 | reset synchronizer | 3.462 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_resets.u_rx_divider.stage` | 1 | reset synchronizer | 3.346 | 8.000 | - | - | pass |
| sys_clk | rx_clk | `u_rx_bridge.wr_clear` | 1 | reset synchronizer | 3.346 | 8.000 | - | - | pass |
| sys_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:264` | 15 | held | 1.954 | 10.000 | 0.451 | 20.000 | pass |
| sys_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:370` | 23 | held | 2.149 | 10.000 | 1.065 | 20.000 | pass |
| sys_clk | sdram_clk | `rst_sdram` | 1 | reset synchronizer | 6.052 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_resets.u_sdram.stage` | 1 | reset synchronizer | 6.052 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.enable_sync` | 1 | synchronizer | 1.631 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.load_sync` | 1 | synchronizer | 0.908 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.record_sync` | 1 | synchronizer | 0.929 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.start_sync` | 1 | synchronizer | 0.920 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.status_ack_sync` | 1 | synchronizer | 0.956 | 10.000 | - | - | pass |
| sys_clk | sdram_clk | `u_trace.status_now` | 158 | held | 3.431 | 10.000 | 2.517 | 20.000 | pass |
| sys_clk | sdram_clk | `u_trace.stop_sync` | 1 | synchronizer | 0.920 | 10.000 | - | - | pass |
| sys_clk | tx_clk | `@rtl/mac/tx_bridge.sv:87` | 7 | synchronizer | 1.539 | 8.000 | 0.471 | 20.000 | pass |
| sys_clk | tx_clk | `rst_tx` | 1 | reset synchronizer | 5.823 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_dpll.u_capture.parity_sync` | 1 | synchronizer | 1.166 | 3.500 | - | - | pass |
| sys_clk | tx_clk | `u_mac_tx.rd_clear` | 1 | reset synchronizer | 4.570 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_mac_tx.u_bridge.sys_rst_seen` | 1 | reset synchronizer | 4.570 | 8.000 | - | - | pass |
| sys_clk | tx_clk | `u_resets.u_tx.stage` | 1 | reset synchronizer | 5.823 | 8.000 | - | - | pass |
| sys_clk | usb_clk | `@rtl/sys/reset_sync.sv:9` | 1 | reset synchronizer | 7.476 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_resets.u_usb.stage` | 1 | reset synchronizer | 7.476 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_answer_fifo.write_gray_sync` | 5 | synchronizer | 1.188 | 16.666 | 0.417 | 20.000 | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_command_fifo.read_gray_sync` | 5 | synchronizer | 1.217 | 16.666 | 0.301 | 20.000 | pass |
| sys_clk | usb_clk | `u_usb_bridge.u_usb_reset.stage` | 1 | reset synchronizer | 6.620 | 16.666 | - | - | pass |
| sys_clk | usb_clk | `u_usb_bridge.usb_rst` | 1 | reset synchronizer | 6.620 | 16.666 | - | - | pass |
| tx_clk | sys_clk | `@rtl/mac/mac_tx.sv:86` | 2 | synchronizer | 1.543 | 4.000 | 0.064 | 8.000 | pass |
| tx_clk | sys_clk | `@rtl/timing/dpll.sv:331` | 76 | held | 7.320 | 20.000 | 3.357 | 8.000 | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.event_sync` | 1 | synchronizer | 1.262 | 10.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.known_sync` | 1 | synchronizer | 2.618 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.tx_stopped` | 1 | reset synchronizer | 2.498 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_dpll.u_capture.u_tx_stopped.stage` | 1 | reset synchronizer | 2.498 | 20.000 | - | - | pass |
| tx_clk | sys_clk | `u_mac_tx.u_bridge.tx_rst_seen` | 2 | reset synchronizer | 5.620 | 20.000 | 0.000 | 8.000 | pass |
| usb_clk | sdram_clk | `@rtl/trace/trace_scheduler.sv:388` | 30 | held | 1.588 | 10.000 | 0.434 | 16.666 | pass |
| usb_clk | sdram_clk | `u_trace.readout_rst` | 1 | reset synchronizer | 1.699 | 10.000 | - | - | pass |
| usb_clk | sdram_clk | `u_trace.request_sync` | 1 | synchronizer | 0.937 | 10.000 | - | - | pass |
| usb_clk | sdram_clk | `u_trace.u_readout_fifo.read_gray_sync` | 11 | synchronizer | 1.145 | 10.000 | 0.370 | 16.666 | pass |
| usb_clk | sdram_clk | `u_trace.u_readout_reset.stage` | 1 | reset synchronizer | 1.699 | 10.000 | - | - | pass |
| usb_clk | sys_clk | `u_usb_bridge.crossing_rst` | 1 | reset synchronizer | 1.971 | 20.000 | - | - | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_answer_fifo.read_gray_sync` | 5 | synchronizer | 1.117 | 20.000 | 0.207 | 16.666 | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_command_fifo.write_gray_sync` | 5 | synchronizer | 1.923 | 20.000 | 1.012 | 16.666 | pass |
| usb_clk | sys_clk | `u_usb_bridge.u_crossing_reset.stage` | 1 | reset synchronizer | 1.971 | 20.000 | - | - | pass |

## Not checked

Interconnect arcs whose SDF delay differs from the router delay, where the larger is used: 8 of 238591, first u_usb_bridge.u_command_fifo.push_LUT4_Z/F -> u_usb_bridge.u_command_fifo.u_ram.mem.0.2$DPRAM_COMB0/WRE 132 ps in the SDF, 120 ps from the router.
Cells with no timing arc in the SDF, which end every path: CLKDIVF (1), EHXPLLL (3).
Paths into flip-flop pins that nextpnr does not check: 0.
Clock network delays are left out of the path delays and kept in the bus skew.
