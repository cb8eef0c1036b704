# The top's take-back guard bands in ps. Shift mode: the 1.1 worst
# shift-mode setup at SS, rounded up, since the flow reads shift paths
# below the sign-off. Paths through partition pins and the top's ports: the
# 1.1 flat worst setup less 2 ps, plus the 15 ps by which flat timing read
# such paths below the flow, rounded up.
SHIFT_GUARD.acl_classifier = 1915
CROSSING_GUARD.acl_classifier = 45
