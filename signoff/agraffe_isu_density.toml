# ------------------------------------------------------------------
# agraffe_isu_density.toml: the block's configuration with the kit's density rules
# ------------------------------------------------------------------
# The release configuration with the density rules of the kit's DRC deck
# added. It is run for its DRC alone on the signed, filled GDS (make
# density), which also runs every rule of the deck. The TopMetal2 rules
# and the windows over the notch, which are the chip's, stay open here,
# so they are kept out of the release configuration.
include = ["signoff/agraffe_isu.toml"]
name    = "agraffe_isu-density"

[decks]
density = true
