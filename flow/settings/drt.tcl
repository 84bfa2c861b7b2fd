# the first run sat at 30 to 37 violations from its sixth pass on, each further pass taking about
# five minutes, so the router stops after six passes and the rest is left to the record
set drt(end_iteration) 6
set drt(threads) 14
