# ROUTED-DATABASE FIXES
# None. A repair round with incremental routing broke net connectivity in the
# router (DRT-0206), so the margins of the earlier stages keep routed timing
# instead, and the final stage reports it after extraction.
