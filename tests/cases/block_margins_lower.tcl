set ::hold_margin(cts) 28
set ::hold_margin(grt) 10
