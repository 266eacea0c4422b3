# Supplies fed at every TopMetal1 pin shape of the block, which is how the chip grid joins it
# (doc/integration.rst). signoff run ... -D supply=tm2 feeds them at the crossings of a chip
# TopMetal2 grid instead.
