11 Top sign-off after both partitions passed
============================================

The top was signed off whole again after the bank and the result partition had passed (runs 09 and 10), with the chip's M8 crossings as supply feed points (``runs/signoff/pme_top.txt``).
It passed 27 checks, levels and record among them, and left ir (14.6% on VDD at ``u_result``) and drc (M4.W.3 at the partitions' pin edges) open, as ``signoff/pending`` lists them.
The verdict read FAIL only because the list it read still had a row for levels, under which nothing failed any more; that row is removed, so the top now stands at SIGNOFF OPEN.
Setup and hold, all electrical and clock checks, crossings, equivalence, the bench on both netlists, coverage and mutants passed.
