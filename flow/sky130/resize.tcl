# Test-mode nets
# The SDC holds test_mode at 0, which makes the nets of the test-mode reset
# bypass constant, and the resizer passes over constant nets. They switch in
# shift mode, so the repair at this stage runs with test_mode free.
unset_case_analysis [get_ports test_mode]
