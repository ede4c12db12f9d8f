include = ["signoff/kotka_spi4.limits.toml", "signoff/kotka_spi4_block.toml"]
design = "design.json"

[files]
synth = "build/kotka_spi4/synth.v"
def = "build/kotka_spi4/final.def"
gds = "build/kotka_spi4/final.gds"
