tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/kotka_codec_pkg.sv
tb/kotka_line_pkg.sv
tb/kotka_check_pkg.sv
tb/kotka_spi4_tb.sv
