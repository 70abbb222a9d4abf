# 140 MHz GRADE
# The core period of the 140 MHz grade, at which the flow closes both levels. A func SDC that is
# read with no grade file before it reads this one, so synthesis, the flow and the views take it.
set core_period_ns 7.14
