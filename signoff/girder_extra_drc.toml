# The kit's extra DRC rules, run once on the released GDS outside make signoff (make extra-drc), with
# every other setting of signoff/girder.toml. The report goes to build/signoff/girder-extra-drc.
include = "signoff/girder_setup.toml"
name = "girder-extra-drc"

[decks]
extra_rules = true
