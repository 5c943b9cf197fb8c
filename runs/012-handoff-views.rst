Run 012: checks of the hand-off views
=====================================

The two new view checks ran on the layouts at the die area goals (commit 79e1c97), with the top's
abstract and timing views written afresh from its routed database and the sign-off command's netlists and
extraction of both levels (``make handoff-check-views handoff-check-views-case``). Each check also
refused its bad copy.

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
     - outline 3,033.6 x 1,806.84 um matches, 379 of 379 pins matched
   * - bad top LEF
     - 5 nm
     - outline 3 um apart, ``in_valid`` displaced by 3.000 um, refused
   * - top timing view, slow
     - 50 ps or 5%
     - 498 of 1,490 arcs beyond
   * - top timing view, fast
     - 50 ps or 5%
     - 183 of 1,490 arcs beyond
   * - bad slow view (``reg_ack`` x 1.5)
     - 50 ps or 5%
     - all four ``reg_ack`` arcs beyond by 0.73 to 0.82 ns, refused

The worst difference of each kind, view less flat:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - clock to output, late
     - clock to output, early
   * - slow
     - \-0.336 ns (``in_data[93]``)
     - \+0.294 ns (``in_data[93]``)
     - \-0.159 ns (``out_data[22]``)
     - \-0.145 ns (``out_data[22]``)
   * - fast
     - \+0.280 ns (``scan_in[4]``)
     - \-0.260 ns (``scan_in[4]``)
     - \+0.036 ns (``scan_out[15]``)
     - \+0.033 ns (``scan_out[15]``)

Sign-off's three SPEF files of a level hold one extraction, with a capacitance unit of 1.12 pF at the
slow corner, 1 pF at the typical and 0.88 pF at the fast. The views are written from the router's own
extraction at nominal capacitance. Timed again on the typical file with the slow libraries, the outputs
agree within 56 ps, and the inputs beyond tolerance fall from 486 to 159 arcs. The capacitance scale
therefore accounts for the output differences and for about two thirds of the inputs'.

The rest sit on 44 inputs. 33 of them are ``in_data`` pins whose paths carry slews above 0.8 ns, where
a small buffer drives a long wire across the band to the distributor. On ``in_data[91]`` the router's
timer, on its own extraction, gives 0.14 ns and a slew of 0.91 ns from ``rebuffer915`` to the flop over
its 0.33 pF of wire, and OpenSTA gives 0.47 ns and 1.19 ns on the same network, so the arrival at the
flop differs by 0.22 ns. The other eleven are ``rst_n`` and ten of the scan inputs of chains 0 to 11,
which go straight into ``u_lane0``. The top's view holds the lane as the lane's own timing view.

No tolerance was widened to make the views pass, and the check fails as it stands. The views can come
closer if they are written from sign-off's extraction at each corner's scale, and if the long input wires
are buffered down to slews that the two timers agree on. Both are changes to the flow, not to the checks.

Not checked here: the typical view, the lane's own timing views against the lane alone, and any mode
but the layout's, since the views are written in that mode alone.
