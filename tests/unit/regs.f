tb/models/asap7_cells.sv
rtl/kmb_clock_gate.sv
rtl/kmb_sync.sv
rtl/kmb_reset_sync.sv
rtl/kmb_status.sv
rtl/kmb_regs.sv
tests/unit/regs_tb.sv
