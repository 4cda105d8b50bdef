# Taranaki-TBUF sign-off, 85 MHz grade

include = ["signoff/tbuf.limits.toml", "signoff/tbuf_common.toml"]

[vars]
grade = "85"
design = "design.json"

# The kit's density rules run after fill, as the limits ask. The extra rules
# run on one core each and do not end beside the rest on this die, so the
# whole run leaves them out and signoff/tbuf_extra.toml judges them with drc
# alone.
[decks]
density = true
extra_rules = false
