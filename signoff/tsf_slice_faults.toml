# PLANTED FAULTS
[[fault]]
patch = "tests/faults/lost_row_credit.patch"
fails = "bench:run/test=pass_all"
