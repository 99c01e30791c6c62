# ROUTED-DATABASE FIXES
# None at this level yet. Hold at the PHY pins is repaired by the clock stage,
# and no routed top has been through sign-off to call for a fix here.
