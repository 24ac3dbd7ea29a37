# RELEASE 1.4 SETTINGS
# Read after lp/settings.tcl by every layout stage of 1.4, and by no stage of 1.0 to 1.3. The period
# and every value that follows it come from constraints/fast/func.sdc, which synthesis, placement,
# the tree and every repair read. The repair margins stay those of 1.3, which R41 derived from the
# correlation of the flow's estimates with extraction; they do not follow the period.

# Trial runs name a file of their own that sources this one and then sets other values.
