# Setup repair on placement estimates

repair_timing_helper -setup
