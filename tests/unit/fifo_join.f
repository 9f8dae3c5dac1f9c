rtl/kmb_pkg.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x128.sv
rtl/kmb_clock_gate.sv
rtl/kmb_sram_256x128.sv
rtl/kmb_join_compact.sv
rtl/kmb_join_fifo.sv
tests/unit/fifo_join_tb.sv
