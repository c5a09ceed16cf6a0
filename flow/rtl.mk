# RTL sources of each level, for a revision given as the argument
part_rtl = rtl/bpu_pkg.sv rtl/rev/$(1)/bpu_rev_pkg.sv $(sort $(wildcard rtl/sram_*.sv)) \
           rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
           $(sort $(wildcard rtl/part_*.sv)) rtl/bpu_part.sv

top_rtl = $(call part_rtl,$(1)) $(sort $(wildcard rtl/top_*.sv)) rtl/bpu_top.sv
