# Shift mode holds only the reset bypass on. The scan enable stays free, so
# that shift, capture and the clock gates' test enables are all timed.
set_case_analysis 1 [get_ports test_mode]
