Run 014: checks of the hand-off views
=====================================

The two view checks ran on the layouts of commit 05dfd28, with lanes 3.36 um apart and a die of
3,043.68 x 1,799.28 um (``make handoff-check-views handoff-check-views-case``). The top's abstract and
timing views were written afresh from its routed database. The flat side read the sign-off command's
netlists and extraction of both levels, the top's as its sign-off run had written them before that run
ended. Each check also refused its bad copy.

.. list-table::
   :header-rows: 1

   * - check
     - tolerance
     - result
   * - lane LEF against GDS
     - 5 nm
     - outline 758.4 x 1,549.8 um matches, 289 of 289 pins matched
   * - top LEF against GDS
     - 5 nm
     - outline 3,043.68 x 1,799.28 um matches, 379 of 379 pins matched
   * - bad top LEF
     - 5 nm
     - outline 3 um apart and ``in_valid`` displaced by 3.000 um, refused
   * - top timing view, slow
     - 50 ps or 5%
     - 847 of 1,490 arcs beyond
   * - top timing view, fast
     - 50 ps or 5%
     - 220 of 1,490 arcs beyond
   * - bad slow view (``reg_ack`` x 1.5)
     - 50 ps or 5%
     - all four ``reg_ack`` arcs beyond by 0.56 to 0.63 ns, refused

The worst difference of each kind, view less flat:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - clock to output, late
     - clock to output, early
   * - slow
     - \-0.336 ns (``in_data[76]``)
     - \+0.292 ns (``in_data[76]``)
     - \-0.175 ns (``out_data[8]``)
     - \-0.159 ns (``out_data[8]``)
   * - fast
     - \+0.214 ns (``scan_in[2]``)
     - \-0.198 ns (``scan_in[2]``)
     - \-0.037 ns (``scan_out[9]``)
     - \-0.034 ns (``scan_out[9]``)

Sign-off's three SPEF files of a level hold one extraction, with a capacitance unit of 1.12 pF at the
slow corner, 1 pF at the typical and 0.88 pF at the fast. The views are written from the router's own
extraction at nominal capacitance. Timed again on the typical file with the slow libraries, the outputs
agree within 43 ps, and the input arcs beyond tolerance fall from 499 to 180. The capacitance scale
therefore accounts for every output beyond tolerance and for about two thirds of the inputs.

The rest sit on 48 inputs. 38 of them are ``in_data`` pins whose paths carry slews above 0.8 ns, where a
small buffer drives a long wire across the band to the distributor. On ``in_data[76]`` the router's timer,
on its own extraction, gives 0.17 ns and a slew of 1.01 ns from ``rebuffer874`` to the flop over its
0.37 pF of wire, and OpenSTA gives 0.61 ns and 1.43 ns on the same network, so the arrival at the flop
differs by 0.23 ns. Four more are scan inputs that go straight into ``u_lane0``, which the top's view
holds as the lane's own timing view. The last six are three ``in_data`` pins, ``in_valid`` and the
scan inputs of chains 13 and 15, between 56 and 147 ps out.

No tolerance was widened to make the views pass, and the check fails as it stands. The views can come
closer if they are written from sign-off's extraction at each corner's scale, and if the long input wires
are buffered down to slews on which the two timers agree. Both are changes to the flow, not to the
checks.

Not checked here: the typical view, the lane's own timing views against the lane alone, and any mode
but the layout's, since the views are written in that mode alone.
