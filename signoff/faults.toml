# planted in a copy of the RTL, each must fail the top-level bench

[[fault]]
patch = "tests/faults/rob_return_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/resp_error_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/spine_south_owner.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rx_extra_credit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_gray_lag.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_ready_margin.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/mem_credit_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/csr_discard_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flush_foreign_no_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hazard_watch_removed.patch"
fails = "bench:run/test=hazards"

# the catching run passes at 32 entries without the fault, which this check does not run
[[fault]]
patch = "tests/faults/hazard_watch_removed_32.patch"
fails = "bench:run/test=hazards"
