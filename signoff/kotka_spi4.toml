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
