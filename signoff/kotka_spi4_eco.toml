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
  "_070044_", "rebuffer12473", "_070043_", "_070042_", "_057130_", "_065281_",
  "_065280_", "remap25064", "rebuffer13365", "_078071_", "_070046_", "_078062_",
  "_070045_", "_070041_", "_057111_", "_078068_", "_078067_", "_078066_", "_078038_",
  "_070040_", "_073232_", "_073231_", "_073230_", "_073218_", "_065662_", "remap25534",
  "_073217_", "_073216_", "_071574_", "_065626_", "_073197_", "_065290_",
  "rebuffer11913", "_057100_", "rebuffer4243", "_057018_", "_073195_", "_073093_",
  "_069899_", "_073152_", "_057102_", "_073151_", "_057020_", "_069897_", "_065819_",
  "_065641_", "_065802_", "_056896_", "_065818_", "_065741_", "_065800_", "_049695_",
  "_065817_", "_065637_", "_065799_", "_049694_", "_065816_", "_065636_", "_065798_",
  "_049693_", "_065815_", "_065635_", "_065797_", "_065814_", "_065634_", "_065796_",
  "_049691_", "_065813_", "_065740_", "_065795_", "_057028_", "_065811_", "_065639_",
  "_065801_", "_049696_", "_065778_", "_065642_", "_065777_", "_056897_", "_065776_",
  "_065640_", "_065712_", "_056895_", "_065775_", "_065638_", "rebuffer12467",
  "_065711_", "_065686_", "_049670_", "_065747_", "_065654_", "_065682_", "_065746_",
  "_065651_", "_065681_", "_065745_", "_065744_", "_065742_", "_065660_", "_065658_",
  "_065657_", "_065656_", "_065568_", "_065655_", "_065653_", "_065652_", "_065567_",
  "_065649_", "_065648_", "_065647_", "_065645_", "_065644_", "rebuffer12826",
  "_065643_", "_065564_", "_065628_", "_065549_", "_065295_", "_065294_", "_057002_",
]

# Bounds of the ECO's plan (microarchitecture document, Entry rate)
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
