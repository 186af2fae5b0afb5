Extraction of release 1.5's final layout, measured for release 1.6
===================================================================

Run: ``make extraction-probe SIGNOFF_SPEF=<sign-off's ss_100C_1v60.spef>``
at commit 755a128 plus the probe's own scripts (scripts/extraction_probe.tcl,
scripts/extraction_probe_slew.tcl, scripts/spef_compare.py), on the
databases of run bva-20261223-0103 (release 1.5, final.def 5f8eb22f1018)
and on the parasitics that sign-off wrote for that same final layout at
ss_100C_1v60 (a sign-off timing run of the release 1.5 constraints). Each
extraction used the slow corner's rules (the kit's max calibre file). The
slew is the slow corner's, in the flow's own timing session, at the pin that
failed the clock check at tt_025C_1v80 (154.8 ps), on the net that reaches
it.

Extractions compared
--------------------

- *layout tool, none*: the layout tool's built-in extractor without cut
  resistance, as the route stage and the hand-off views extracted up to
  release 1.5 (on the routed database 6_route and on the final one);
- *layout tool, nominal*: the same extractor with the kit's nominal cut
  resistance (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohm);
- *OpenRCX, none* and *OpenRCX, nominal*: OpenROAD's extractor, which the
  ECO stage and the closure checks ran (with cut resistance) and which
  sign-off runs (with the same values).

Slew at clk_core_top_4_0_1_1_3_2/A, ss_100C_1v60
-------------------------------------------------

.. code-block:: text

   extraction                         slew (ns)  net C (pF)  net R (ohm)
   sign-off's parasitics               0.2495     0.17384     318.4
   OpenRCX, nominal, final             0.2495     0.17384     318.4
   OpenRCX, none, final                0.2471     0.17384     275.8
   layout tool, nominal, final         0.2089     0.13774     315.0
   layout tool, none, final            0.2077     0.13774     296.1
   layout tool, none, 6_route          0.2077     0.13774     296.1

The net is clk_core_top_3_0_1_1_3_s1_out, 896 um from a clkinv_16 to the
one inverter it drives. The route stage's own report had read 0.209 ns.

How the gap of 0.041 ns divides:

- **Cut resistance: about 0.002 ns.** It adds 42.6 ohm (15%) to the net
  with OpenRCX and 0.0024 ns of slew; with the layout tool's extractor it
  adds 0.0012 ns.
- **The extractor: about 0.039 ns.** The layout tool's built-in extractor
  gives this net 20.8% less capacitance than OpenRCX (0.138 against
  0.174 pF) on the same wires. It is a different extractor, not OpenRCX:
  its log counts "pieces of metal" where OpenRCX counts rc segments, and its
  totals over the block differ both ways (capacitance +7.2%, resistance
  -2.8% with cut resistance set).
- **Metal after the route stage: none.** The fill stage adds filler cells
  only and the ECO round touched no top clock net: 6_route and final read
  the same.

Net by net against sign-off's parasitics (42,105 nets)
------------------------------------------------------

.. code-block:: text

   extraction                    total C (pF)  total R (ohm)  nets apart (C / R)
   sign-off's parasitics            425.875      5,379,978        -
   OpenRCX, nominal, final          425.875      5,379,978        0 / 0
   OpenRCX, none, final             425.875      5,527,243        1 / 42,105
   layout tool, nominal, final      456.609      5,229,972   42,101 / 42,105
   layout tool, none, final         456.609      4,016,313   42,101 / 42,105

OpenROAD's extractor with the kit's cut resistance equals sign-off's
parasitics net by net, to the last digit. Without cut resistance OpenRCX
gives a larger total resistance (5.53 against 5.38 Mohm) though every via
costs nothing; the cause was not studied.

What changed for release 1.6
----------------------------

Every extraction of the flow and its checks now runs one script,
flow/extract.tcl, in OpenROAD, through one procedure
(sky130hd::extract in flow/sky130hd/extract.tcl) that sets the cut
resistance from the technology set-up before it extracts. The route stage
is split so that its reroute decision and its report read that extraction
(6_1_route.spef and 6_route.spef), and the hand-off SPEF files are that
extraction. ``make extraction-check`` fails a Tcl file that calls the
extractor by itself, a call of the procedure outside an extraction session,
and a makefile that runs an extraction session in another tool;
``make extraction-check-bad`` shows it failing a stage script with a direct
call. The layout tool's own extractor is no longer used by the flow.
