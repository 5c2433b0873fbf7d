# Density of the filled block
include = ["signoff/macroom_ecf.toml"]

# Run with --only drc. TopMetal2 belongs to the chip, so its density rule
# stays on the pending list under this configuration's name.
[decks]
density = true
