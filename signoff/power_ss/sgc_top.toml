include = "signoff/sgc_top.toml"

# leakage at the slow corner, as information; sign-off's own power figure stays at the typical corner
[power]
corner = "SS"
