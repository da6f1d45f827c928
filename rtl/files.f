rtl/hpu_sync.v
rtl/hpu_reset_sync.v
rtl/hpu_clock_gate.v
rtl/hpu_bank.v
rtl/hpu_lane.v
rtl/hpu_scanner.v
rtl/hpu_list_ram.v
rtl/hpu_merge.v
rtl/hpu_sequencer.v
rtl/hpu_command.v
rtl/hpu_readout.v
rtl/hpu_result_fifo.v
rtl/stonechat_hpu.v
