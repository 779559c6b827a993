# 1,000 MHz grade: shared constraints

source constraints/common.sdc

# Resets
# The bound is one core period of the grade, and it replaces the 850 MHz bound on the same ports.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n axi_rst_n}]
