====================================================
P6: detailed routing of bank_slice and clock net rules
====================================================

Detailed routing of ``bank_slice`` stalled in its first pass three times: at
four threads after P4 (45 minutes, stopped), at eight threads after P5 (30
minutes, stopped) and at eight threads with the placement density lowered
from 0.62 to 0.50 (32 minutes, stopped). Each run held 6 to 9 GB where the
global route needed 1.4 GB. A stack sample of the last run showed every
worker thread in ``FlexDRWorker::init`` or ``route_queue``, building grid
graphs, not in a single stuck net.

The tree builder had put double-spacing rules on 77 clock nets (36 rules,
``CTS_NDR_0`` to ``CTS_NDR_35``). With those rules removed from the same
global route, the first pass ended at four threads:

.. list-table::
   :header-rows: 1

   * - run (first pass of detailed routing, ``bank_slice``)
     - threads
     - time
     - violations after the pass
   * - with the tree's rules, density 0.62
     - 4, then 8
     - not ended after 45 and 30 minutes
     - not reached
   * - with the tree's rules, density 0.50
     - 8
     - not ended after 32 minutes
     - not reached
   * - without them, density 0.50
     - 4
     - 14 minutes 16 seconds
     - 6,334

The tree is now built with ``-apply_ndr none``. The clock nets still route
on M4 to M6, and their slew and skew are judged by sign-off as before.

The placement density was lowered in the same change, because at 0.62 the
slice's cells had packed at 60 to 68% (per 10 um square) toward the pins and
left the north quarter empty. At 0.50 they spread to about 44%, and setup at
SS after the tree was +10.2 ps against +15.2 ps. ``front_end`` went from 0.64
to 0.54 for the same reason. Whether the lower density shortens routing was
not measured on its own.
