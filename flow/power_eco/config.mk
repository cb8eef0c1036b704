# guard bands in ps of the flow's own timing, derived in the plan's power
# recovery section from the 1.1 sign-off and the flow-to-sign-off gap
SETUP_GUARD.field_search = 25
SETUP_GUARD.xp_cache = 75
SETUP_GUARD.acl_classifier = 30
HOLD_GUARD.field_search = 20
HOLD_GUARD.xp_cache = 20
HOLD_GUARD.acl_classifier = 25

# partitions keep the cells on port paths, so their views barely move
KEEP_BOUNDARY.field_search = 1
KEEP_BOUNDARY.xp_cache = 1
KEEP_BOUNDARY.acl_classifier = 0
