include = ["signoff/prattle_sic.limits.toml", "signoff/prattle_sic.modes.toml", "signoff/prattle_sic.common.toml", "signoff/feed_points.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/prattle_sic.v"
def = "build/flow/final/prattle_sic.def"
gds = "build/flow/final/prattle_sic.gds"

[[rebuilt]]
committed = "signoff/feed_points.toml"
built = "build/flow/final/feed_points.toml"
