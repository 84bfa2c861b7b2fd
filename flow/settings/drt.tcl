# the first run sat at 30 to 37 violations from its sixth pass on, each further pass taking about
# five minutes; C3 came to 3 after six passes and kept them in the sixth, so the router has four
# passes more, which cost little once few violations are left
set drt(end_iteration) 10
set drt(threads) 14
