# one hold margin for every repair session
set eco(hold_margin) $cts(hold_margin)
