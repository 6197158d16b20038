=====================================================
Partition ECO: sizing on the routed database (``q20``)
=====================================================

``q20`` routed on Metal2 to Metal5 with no overflow, but the routed database read far worse than its global route.
The ECO stage's first timing report, on the routing session's extraction at slow:

::

    global route:   wns_ns -0.154   tns_ns -0.739
    routed (ECO in): wns_ns -1.113   tns_ns -9.763   hold_wns_ns 0.007
    rec_bin[5]_reg/D (sg13g2_sdfrbpq_1)             8.82    9.93   -1.11 (VIOLATED)
    u_trackers.match_near[6]_reg/D (sg13g2_sdfrbpq_1)  9.14    9.98   -0.84 (VIOLATED)

The failing paths run through the trackers and the record selection, whose nets the detailed router took round the
strips. Many of their drivers are single-strength gates: the slew report of the stage lists outputs at 1 to 3 ns
(``_25655_``, an ``a21oi_1``, at 3.1 ns). The resizer can't repair the routed database: ``repair_timing`` stops in the
global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``) without an incremental global route, and with
one it stops on ``RSZ-0074`` (a net whose tree it can't rebuild from the global routes). Both were seen again on
``q20`` in a scratch session.

The ECO therefore sizes cells itself, by odb, with the timer following each swap:

- every output over 0.8 ns of slew at slow gets the next strength of its family, in rounds until none is left that
  can be sized (77 swaps in 3 rounds; 316 outputs of gates with no stronger master stay, the worst ``nand4_1`` and
  ``o21ai_1`` cells at 1.5 to 2.1 ns);
- then the drivers of the 200 worst setup paths are tried one at a time, and a swap stays only where it reduces the
  sum of setup slack short of 0.05 ns, with hold no worse (90 cells in 4 rounds, first ``fanout2405`` from ``buf_2``
  to ``buf_4``).

Sized cells are legalized with every other cell locked, their nets lose their wires, and a global route of those nets
with every layer whole guides the detailed router. With the flow's layer shares, 3 gcells beside the west pins stayed
over after 100 rounds and the antenna round's detailed route refused the guides (``DRT-0352``), so the ECO's route
gives those nets the whole layer.

Timing of the sizing alone, on the routing session's extraction (scratch session on ``q20``'s routed database):

====================  ==============  ==============  ==============
figure (slow)         routed          slew sizing     setup sizing
====================  ==============  ==============  ==============
setup WNS (ns)        -1.113          -0.522          -0.012
setup TNS (ns)        -9.763          -2.295          -0.031
hold WNS (ns)         +0.007          +0.007          +0.007
cells swapped         0               77              167
====================  ==============  ==============  ==============

After the sized cells were routed again (416 nets, no overflow with the layers whole, two antenna rounds), sign-off
of ``q20`` read:

=========================  ==============  ==============
figure (sign-off, slow)    ``q19``         ``q20``
=========================  ==============  ==============
setup WNS (ns)             -0.376          -0.083
failing endpoints          39              2
own-slot outputs (ns)      -0.232          -0.128
shift (ns)                 -0.307          met
hold at fast (ns)          -0.003          +0.004
slew pins over the limit   16              10
=========================  ==============  ==============

The flow's own final report first read -0.012 ns, on the routing session's SPEF, which the final stage kept. That SPEF
had no or partial parasitics for the nets that the ECO routed again, so the final stage now extracts the final
database itself, which reads -0.159 ns (commit ``72a26b0``).

Still open: the 10 slew pins sit behind gates whose family has no stronger cell (``_28487_`` drives
``up_out[44]_reg/D`` at 3.3 ns), so only a buffer would mend them, which the routed database can't take by the resizer;
the own-slot output ``up_out[12]`` misses by 0.128 ns; and one clock gate's register sees 172.7 ps of clock slew at
typical. Not checked here: whether buffering the 316 weak drivers would do better than sizing their loads' drivers.
