# Top global placement options

# Stop both passes at an overflow of 0.25. Near 0.24 the placer diverged
# in both passes on every recent top: R67's were reverted to snapshots at
# 0.245 and 0.187, and R69's second pass ended in GPL-0305. Detailed
# placement legalizes what is left.
set gpl_first_options {-overflow 0.25}

# Reweight the nets for timing at 0.64 and 0.30, so that the second
# reweight still comes before the stop. With only the first, the top
# placed at -119.9 ps against -1.5 ps with both (R73).
set gpl_second_options {-overflow 0.25 -timing_driven_net_reweight_overflow {64 30}}
