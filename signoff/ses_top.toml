# ============================================================================
# ses_top.toml  sign-off configuration of the sender top level
# ============================================================================

include = "signoff/ses_top.limits.toml"
design  = "designs/ses_top.json"
patience = 4

[[macro]]
name = "fakeram_256x64"
