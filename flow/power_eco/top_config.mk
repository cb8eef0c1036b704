# The top's shift-mode guard band in ps: its 1.1 worst shift-mode setup at
# SS, rounded up, since the flow reads shift paths below the sign-off
SHIFT_GUARD.acl_classifier = 1915
