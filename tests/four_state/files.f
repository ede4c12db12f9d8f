tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/kotka_codec_pkg.sv
tests/four_state/four_state_tb.sv
