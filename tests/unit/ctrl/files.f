rtl/psu_sync.sv
rtl/psu_reset_sync.sv
rtl/psu_clock_gate.sv
rtl/psu_sram_256x32.sv
rtl/psu_apb.sv
rtl/psu_ctrl.sv
rtl/psu_queue.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tests/unit/ctrl/tb_ctrl.sv
