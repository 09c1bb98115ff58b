rtl/jme_sync.sv
rtl/jme_reset_sync.sv
rtl/jme_clock_gate.sv
rtl/jme_sram_256x128.sv
rtl/jme_sram_64x256.sv
rtl/jme_regs.sv
rtl/jme_fill.sv
rtl/jme_eglen.sv
rtl/jme_seedq.sv
rtl/jme_lanecost.sv
rtl/jme_rowgen.sv
rtl/jme_candgen.sv
rtl/jme_align.sv
rtl/jme_sad_lane.sv
rtl/jme_bcast.sv
rtl/jme_reduce.sv
rtl/jme_best.sv
rtl/jaleo_me.sv
