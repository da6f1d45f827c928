rtl/hpu_sync.v
rtl/hpu_reset_sync.v
rtl/hpu_clock_gate.v
rtl/hpu_bank.v
rtl/hpu_lane.v
rtl/final/hpu_scanner.v
rtl/hpu_list_ram.v
rtl/final/hpu_merge.v
rtl/final/hpu_sequencer.v
rtl/final/hpu_command.v
rtl/final/hpu_readout.v
rtl/hpu_result_fifo.v
rtl/final/stonechat_hpu.v
