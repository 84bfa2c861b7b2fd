# one hold margin for every repair session
set eco(hold_margin) $cts(hold_margin)
# hold first in sessions of one mode at one corner alone: the functional mode at FF, scan shift at FF
# and at SS, where the fabric and core trees part by the most (run D7 at sign-off: +1.4 ps at FF on
# an input port and +1.6 ps at SS in shift, against the +5 ps margin)
set eco(hold_sessions) {func fast shift fast shift slow}
# setup is repaired to the project's +15 ps at SS and 2 ps more (run D7: +11.8 ps in the round and
# at sign-off alike)
set eco(setup_margin) 17
# the extracted parasitics are read before the constraints in every session of the round, as at sign-off
set eco(spef_first) 1
