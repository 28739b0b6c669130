sweep-1: offset estimates on random frequency plans
===================================================

Run with ``python3 -m model.sweep`` (``make sweep`` runs the first and third
lines) on the model as committed with the new detector, seed 1. Each edge
draws its own plan from the plan's *Frequency plan* section: old and new
carrier 10 to 130 MHz and 17.5 MHz or more apart, the other carrier on two
frequencies 35 MHz or more from both and 17.5 MHz apart, 0 to 10 dB stronger,
hopping 128 samples or less from our hop, true offsets −32 to +32. The second
method line is release 1.0's detector (4-sample block sums of the channel's
mixer output, ``--method 1.0``) on the same kind of plans.

========================  ========  ======  ======  ========  ===========
Run                       Edges     Max     99%     Within 8  Over 8
========================  ========  ======  ======  ========  ===========
1.1, noise of the cases   10,000    12      4       99.98%    2
1.0, noise of the cases   10,000    63      36      43.21%    5,679
1.1, CNR 15 dB            2,000     19      8       99.55%    9
1.0, CNR 15 dB            2,000     53      37      40.90%    1,182
========================  ========  ======  ======  ========  ===========

No edge went without an estimate in any line. Release 1.0's detector fails
the sweep, as the finding in the design review record says: on a plan with
the new carrier 21 MHz above the old one (35 to 56 MHz), the model gives 0 for
true offsets of −12, 0 and +12 samples, because a 4-sample sum passes the old
carrier almost whole. The new detector gives −9, −2 and 15 on the same three
edges (no noise, no other carrier).

The new detector misses its 8-sample limit at two edges of the 10,000. Both
had the other carrier 9.1 and 9.9 dB stronger and hopping 12 and 20 samples
from our hop, next to the transmitter's own hop (true offsets 3 and 11, estimates
15 and 22). Its start and stop inside the triangle's span move the crossing
by up to 4.1 samples each, as the plan derives, and the two added to the
transmitter's own leak. ``make sweep`` therefore fails, and the item is
listed as open (``offset_sweep`` in ``signoff/pending``). The sweep is not in
CI, whose check must pass to land; it runs in ``make signoff``.
