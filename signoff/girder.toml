# Sign-off configuration of the chip: the settings in signoff/girder_setup.toml, with the kit's extra
# DRC rules left out. signoff/girder_extra_drc.toml takes the same settings with them, for the one run
# outside make signoff that the release asks for.
include = "signoff/girder_setup.toml"

# The kit's extra rules run flat on one thread and had not ended after 40 minutes on this die (run rt4).
# A release run leaves them out above 10,000 cells, and so do the runs between.
[decks]
extra_rules = false
