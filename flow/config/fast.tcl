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
# Repair at the grade's period. With the derivative's settings the slice
# ended 21.7 ps short on the extracted layout: after the clock tree the
# clock gates' enables missed by up to 159 ps, and the repair took the
# target for out of reach and stopped. At strong effort the final layout
# met with 14 to 17 ps over two trials (release 3.0 record).
set slice_repair_effort strong
# The last setup misses on the extracted layout are repaired in the ECO
# stage, to this margin in ps
set slice_routed_setup_margin 5.0
