# the round routes only the nets that it changed, by the ECO's incremental route, instead of the
# whole layout (95 minutes on C9 for 18 nets)
set eco(route) changed
