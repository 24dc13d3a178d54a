rtl/hje_pkg.sv
rtl/hje_icg.sv
rtl/hje_sync.sv
rtl/hje_sram_256x128.sv
rtl/hje_sram_128x64.sv
rtl/hje_slice_input.sv
rtl/hje_slice_valid.sv
rtl/hje_slice_match.sv
rtl/hje_slice.sv
rtl/hje_rf_64x64.sv
rtl/hje_rf_128x64.sv
rtl/hje_shuffle_crc.sv
rtl/hje_shuffle_ingress.sv
rtl/hje_shuffle_enqueue.sv
rtl/hje_shuffle_queue.sv
rtl/hje_shuffle_arbiter.sv
rtl/hje_shuffle_tx.sv
rtl/hje_shuffle_rx.sv
rtl/hje_shuffle_lane.sv
rtl/hje_shuffle.sv
rtl/hje_top_reset.sv
rtl/hje_top_regport.sv
rtl/hje_top_regs.sv
rtl/hje_top_sequencer.sv
rtl/hje_top_ingress.sv
rtl/hje_top_dispatch.sv
rtl/hje_top_fifo.sv
rtl/hje_top_merge.sv
rtl/hje_top.sv
model/macros/fakeram7_128x64.sv
model/macros/fakeram_256x128.sv
model/macros/fakeregfile_128x64.sv
model/macros/fakeregfile_64x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/hje_tb_pkg.sv
tb/hje_tb_fabric.sv
tb/hje_tb.sv
