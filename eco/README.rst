Functional ECO patches
======================

A functional ECO on the routed database of the current release starts from
patches here, named so that they apply in name order with ``patch -p1`` to a
copy of the tree. ``make signoff`` then signs off the release and the ECO on
it, and ``make signoff-eco`` the ECO alone. With no patch here, ``make
signoff`` signs off the release alone.

Release 1.2's patches (the held failures in rx_word and their tests) are part
of the RTL and the testbench since release 2.0.
