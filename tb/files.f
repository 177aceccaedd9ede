rtl/rru_pkg.sv
rtl/rru.sv
rtl/rru_alloc_pool.sv
rtl/rru_allocator.sv
rtl/rru_buffer_arbiter.sv
rtl/rru_buffer_bank.sv
rtl/rru_cell_buffer.sv
rtl/rru_cfg_port.sv
rtl/rru_clock_gate.sv
rtl/rru_egress.sv
rtl/rru_egress_chase.sv
rtl/rru_egress_output.sv
rtl/rru_egress_queue.sv
rtl/rru_ingress_check.sv
rtl/rru_ingress_context.sv
rtl/rru_ingress_fifo.sv
rtl/rru_ingress_queue.sv
rtl/rru_plane_ingress.sv
rtl/rru_regs.sv
rtl/rru_reorder.sv
rtl/rru_reorder_arbiter.sv
rtl/rru_reorder_bank.sv
rtl/rru_reorder_hold.sv
rtl/rru_reorder_output.sv
rtl/rru_reorder_queue.sv
rtl/rru_reorder_source.sv
rtl/rru_reset_sync.sv
rtl/rru_sram_256x32.sv
rtl/rru_sram_cell.sv
rtl/rru_sram_ctx.sv
rtl/rru_sync.sv
tb/macros/ICGx1_ASAP7_75t_L.sv
tb/macros/fakeram7_256x256.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeregfile_32x46.sv
tb/rru_tb_pkg.sv
tb/rru_tb.sv
