.. ============================================================================
.. release_correlator.rst
.. Release run of the correlator partition
.. ============================================================================

=======================================
Release run of the correlator partition
=======================================

The partition was rebuilt with every corner loaded and the common clock tree and route scripts of commit ``b0cff83`` (typical corner in every repair, clocks propagated once the tree is built). Its route stage read +2.797 ns of setup and +0.273, +0.192 and +0.133 ns of hold at slow, typical and fast, at nominal extraction, with no router violation.

The release run applies the release bars, under which an open item fails::

   signoff run signoff/correlator.toml --release -j 6 --out build/signoff/correlator_release

   PASS  drc          3 of 3 items passed, 902 s
   SIGNOFF PASS correlator: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

The table gives its main figures.

====================================  ============
Figure                                Value
====================================  ============
Setup slack, slow                     +2.536 ns
Hold slack, shift at fast             +0.036 ns
Hold slack, func at fast              +0.133 ns
Clock latency, slow                   0.987 ns
Static IR drop                        0.076%
Power, workload at typical            19.31 mW
Cell area                             204,412 um2
Utilisation of its own core           69.5%
====================================  ============

An earlier full run of the same database failed only the ``lock`` check, because the locked chip limits had gained the die area goal. The chip's limits file was updated from the lock, and ``signoff lock`` then passed.

Later commits change the route stage's extraction for reporting (scaled per corner) and the final stage's supply ties for dont-touch cells. Neither changes the partition's layout, since it has no dont-touch cells and its routing and repair steps are unchanged, but the partition was not rebuilt with them.
