# Placement repair

# Repair setup on placement estimates
repair_timing_helper -setup
