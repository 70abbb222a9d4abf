# 125 MHz GRADE
# The core period of the specification's grade. Sign-off against the 125 MHz limits reads this
# file before each level's func SDC, which derives every period-bound figure from it.
set core_period_ns 8.0
