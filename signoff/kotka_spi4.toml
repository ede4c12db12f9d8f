include = "signoff/kotka_spi4.limits.toml"
design = "design.json"

[files]
synth = "build/kotka_spi4/synth.v"
def = "build/kotka_spi4/final.def"
gds = "build/kotka_spi4/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SRAM model gives its read data 3 ns after the falling edge and unknown
# data 1 ns after the rising edge, as the macro does, and those delays are its
# function.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "its read and hold delays are the macro's timing, which the buffers rely on"
