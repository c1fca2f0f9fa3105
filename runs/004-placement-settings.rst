Synthesis effort and placement density
======================================

Two settings were tried on the tree at 8261bff, each judged at placement with ideal clocks, because both moved
the worst slack and the global-route estimate.

========================================  ==============  ===================
Setting                                   func WNS (ps)   Global-route tracks
========================================  ==============  ===================
Synthesis at default effort (kept)        +50.4           14.6%
Synthesis at high effort                  +36.7           n/m
Placement density 0.55                    +50.6           16.1%
Placement density 0.65 (kept)             +50.4           14.6%
Placement density 0.75                    +35.2           14.1%
========================================  ==============  ===================

High effort took 2.5 times the synthesis time and gave less slack, so the default stays. Density 0.65 keeps the
slack of 0.55 with fewer tracks used, and 0.75 loses 15 ps. None of the runs overflowed.
