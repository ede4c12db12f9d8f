include = ["signoff/kotka_spi4.limits.toml", "signoff/kotka_spi4_block.toml"]
design = "build/kotka_spi4_eco/design.json"

[files]
synth = "build/kotka_spi4_eco/synth/synth.v"
def = "build/kotka_spi4_eco/final.def"
gds = "build/kotka_spi4_eco/final.gds"

# Release 1.2 changes release 1.1's routed layout only where the patch of rx_word
# needs it. The except list holds the gates that the patch leaves without loads,
# which the ECO removes; make eco-layout fails if it differs from the patch.
[frozen]
start = "build/kotka_spi4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed layout of release 1.1 removes the gates that the new logic leaves dead"
except = [
  "_083069_", "rebuffer13610", "_078078_", "_078069_", "_078061_", "_078060_",
  "_070044_", "rebuffer12473", "_070043_", "_070042_", "_057130_", "rebuffer13365",
  "_078071_", "_070046_", "_078062_", "_070045_", "_070041_", "_057111_", "_078068_",
  "_078067_", "_078066_", "_078038_", "_070040_", "_073232_", "_073231_", "_073230_",
  "_073197_", "_065290_", "rebuffer11913", "_057100_", "_073152_", "_057102_",
  "_073151_", "_057020_", "_073093_", "_069899_", "_069898_", "_069897_", "_057002_",
  "_065295_", "_065294_",
]

# Bounds of the ECO's plan (plan document, Release 1.2 ECO): the patch's 188
# cells and room for 1.6 times the 71 repair buffers of run 40
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
