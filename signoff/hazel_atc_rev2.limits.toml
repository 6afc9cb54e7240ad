# hazel_atc_rev2: the top level's second revision, held to the top level's limits

include = "signoff/hazel_atc.limits.toml"
