# PLANTED FAULTS
