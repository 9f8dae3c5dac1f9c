rtl/kmb_pkg.sv
tb/models/asap7_cells.sv
rtl/kmb_clock_gate.sv
rtl/kmb_egress_slice.sv
rtl/kmb_egress.sv
tests/unit/egress_tb.sv
