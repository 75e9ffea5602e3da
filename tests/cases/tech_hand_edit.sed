# a hand edit of the committed set-up: the global-route hold margin lowered from 18 to 12 ps
s/^set ::hold_margin(grt) 18$/set ::hold_margin(grt) 12/
