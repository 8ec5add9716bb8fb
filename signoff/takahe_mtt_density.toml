# the kit's density rules on the filled GDS, beside the main rules and LVS, with the main configuration's
# limits, files and modes
include = ["signoff/takahe_mtt.toml"]

[decks]
density = true
