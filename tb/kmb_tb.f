rtl/kmb_pkg.sv
rtl/kmb_join_pkg.sv
rtl/kmb_bcast.sv
rtl/kmb_bcast_stage.sv
rtl/kmb_clock_gate.sv
rtl/kmb_egress.sv
rtl/kmb_egress_slice.sv
rtl/kmb_front.sv
rtl/kmb_ingest.sv
rtl/kmb_join.sv
rtl/kmb_join_compact.sv
rtl/kmb_join_ctrl.sv
rtl/kmb_join_decode.sv
rtl/kmb_join_fifo.sv
rtl/kmb_join_list.sv
rtl/kmb_join_match.sv
rtl/kmb_join_prefetch.sv
rtl/kmb_join_stream.sv
rtl/kmb_join_window.sv
rtl/kmb_merge.sv
rtl/kmb_merge_fifo.sv
rtl/kmb_merge_node.sv
rtl/kmb_merge_reader.sv
rtl/kmb_regs.sv
rtl/kmb_reset_sync.sv
rtl/kmb_revb_tie.sv
rtl/kmb_run_bank.sv
rtl/kmb_run_sort.sv
rtl/kmb_sram_256x128.sv
rtl/kmb_status.sv
rtl/kmb_sync.sv
rtl/kmb_top.sv
tb/models/fakeram_256x128.sv
tb/models/asap7_cells.sv
model/kmb_model_pkg.sv
tb/kmb_tb.sv
