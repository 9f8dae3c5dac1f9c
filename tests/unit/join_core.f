+incdir+tests/unit
rtl/kmb_pkg.sv
rtl/kmb_join_pkg.sv
rtl/kmb_clock_gate.sv
rtl/kmb_sram_256x128.sv
rtl/kmb_revb_tie.sv
rtl/kmb_join_list.sv
rtl/kmb_join_ctrl.sv
rtl/kmb_join_stream.sv
rtl/kmb_join_prefetch.sv
rtl/kmb_join_decode.sv
rtl/kmb_join_window.sv
rtl/kmb_join_match.sv
tb/models/fakeram_256x128.sv
