# 130 MHz grade: the core clock's period in func, mbist and bscan, and the
# bounds that follow it in every mode
set grade_period 7.692
