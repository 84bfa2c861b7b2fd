# release 1.2: T0 and T1 have two 25 fF clock pins on one branch, which release 1.0's BUFx8 drove to
# 72.8 ps at SS on run F1's routed layout against the 60 ps clock-pin slew limit; a BUFx12f branch
# of their own, as in variant 2, and every other setting as release 1.0's
set cts(sram_buffers) {fakeregfile_128x64 BUFx12f_ASAP7_75t_L}
