# ============================================================================
# fast.tcl : outline settings of the 1.7 GHz grade (release 3.0)
# ============================================================================
# The grade keeps the compact derivative's outline and layout settings
# (compact.tcl). Settings that the grade changes follow it, each with its
# reason.
source [file join [file dirname [info script]] compact.tcl]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# The last setup misses are repaired in the ECO stage on the extracted
# layout, to this margin in ps. With the derivative's settings alone the
# slice ended 21.7 ps short there, in the syndrome and correction stages.
# A stronger repair in the earlier stages met the period too, but took 15
# to 21 ps from the tributary inputs inside the slice, which the top's
# boundary needs (release 3.0 record).
set slice_routed_setup_margin 5.0
