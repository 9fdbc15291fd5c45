Release 3.1: figures that repeat
================================

Flat timing of release 3.0's layouts had read the top's mean register arrival
at 325.6 ps at SS in a working checkout on 4 threads, and at 333.0 ps in the
release run on 8 threads. The clock balance, the port windows and so the bank
budgets rest on that figure, so the cause was found before the budgets were
set again.

Cause
-----

``make flat-timing`` chose each level's parasitics by file date. It read
sign-off's extraction where ``build/signoff/LEVEL/parasitics/CORNER.spef``
was newer than the level's DEF, and the flow's own extraction
(``final.spef``) otherwise. The working checkout's sign-off files were older
than its DEF, so it read the flow's extraction. The release run had just run
sign-off, so it read sign-off's. ``scripts/bank_port_share.tcl``, which gives
the bank's side of the port windows, read the flow's extraction in both.

Flat timing was run on the release run's own files (a clean clone at
``4aa0b29``, whose layouts are release 3.0's), func mode at SS, with each
extraction at each thread count:

==========================  =======  =========  ======  ======  ======  ======
Parasitics                  Threads  Top mean   NW      NE      SW      SE
==========================  =======  =========  ======  ======  ======  ======
flow's ``final.spef``       4        325.6 ps   +2.1    +2.9    +9.2    +6.9
flow's ``final.spef``       8        325.6 ps   +2.1    +2.9    +9.2    +6.9
sign-off's ``SS.spef``      4        333.0 ps   +1.7    +2.0    +8.8    +5.3
sign-off's ``SS.spef``      8        333.0 ps   +1.7    +2.0    +8.8    +5.3
==========================  =======  =========  ======  ======  ======  ======

The copies' columns give each copy's mean register arrival from the top's, in
ps. At either extraction the 4- and 8-thread runs printed the same lines. The
two extractions differ by 7.4 ps at the top's registers and by 0.4 to 1.6 ps
less at the copies, so the thread count plays no part and the input decides.

Fix
---

Commit ``4d510c8`` makes flat timing and the bank's side of the port windows
read the grade's sign-off extraction, and stop when it is missing, so that
they read what sign-off judged. With it every copy stands within 10 ps of
the top (+1.7 to +8.8 ps), so the hub's delay stage stays empty and the slice
is not rebuilt.

Repeat
------

After the fix, both levels were rebuilt in this checkout (DEF and GDS with
release 3.0's MD5 sums at both levels) and signed off in the 1.0 GHz grade.
Then ``make flat-timing``, ``make port-windows`` and ``make clock-report`` ran
once with ``PNR_THREADS=4`` and once with ``PNR_THREADS=8``, each into its own
folder. Every report, log and window table of the two runs is the same once
the folder name is taken out: the six flat sessions' ``.rpt`` and ``.log``
files, both banks' port shares, ``windows.txt`` and the four clock reports.

The port windows at 1.0 ns, with the bank's side now from sign-off's
extraction, against release 3.0's, whose bank side came from the flow's:

==========  =========  ===================  ===================  =======
Ports       Top share  Window, release 3.0  Window, now          Middle
==========  =========  ===================  ===================  =======
inputs      627.1      627.1 to 707.1       627.1 to 708.0       667.5
``rst_n``   316.2      316.2 to 451.4       316.2 to 452.9       384.6
outputs     735.2      735.2 to 770.8       735.2 to 773.3       754.2
==========  =========  ===================  ===================  =======

The window table of the 4-thread run::

    port-windows: period 1000 ps, uncertainty 35 ps, d at 10 ps
    kind      top share  bank share     low    high   width  budget
    inputs        627.1       257.0   627.1   708.0   +80.9   667.5
    rst_n         316.2       512.1   316.2   452.9  +136.7   384.6
    outputs       735.2       191.7   735.2   773.3   +38.1   754.2

The clock report gives the same top figures as flat timing::

    registers            arrival: mean 333.0, min 297.3, max 359.4, std 24.6 ps over 2529 pins
    snoop_bank           arrival: mean 157.6, min 155.7, max 160.0, std 1.9 ps over 4 pins

The repeat was run in the 1.0 GHz grade only. The 850 MHz grade reads the
same extraction of the same layout.
