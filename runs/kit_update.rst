Late kit update
===============

The update bans every xp33 cell and raises wire capacitance per unit length by 15% on
M1 to M7. We take it as an ECO on the signed partition (port-eco-3) and on the top's
routed run, each with its own sign-off configuration (``signoff/ftx_port_update.toml``,
``signoff/ftx_cluster_update.toml``) that keeps the limits and adds a ``[frozen]`` table
against the start database.

The derived kit
---------------

``make kit-update`` runs ``eco/kit_update/derive_kit.py`` on the installed kit and
writes ``build/kit_update``: a copy of the NLDM Liberty folder without the xp33 cells,
the extraction rules with the coupling and fringe columns of every M1 to M7 table scaled
by 1.15 (resistance tables as they were), and the flow's layer RC with the M1 to M7 and
average capacitances scaled alike::

   derive_kit: 120 banned cells out of 106 Liberty files, 2005 rule rows and 9 layer RC
   lines scaled by 1.15

The 120 names are the 30 xp33 functions at the four threshold voltages the folder
holds. The 18 functions that exist only as xp33 were on the frozen flow's dont-use list
from the start, so the signed databases hold only the twelve that have a larger drive.

The ECO stage
-------------

``flow/lib/eco.tcl`` serves both levels, with the update's settings:

* ``eco/kit_update/swap_banned.tcl`` swaps every xp33 cell for the next drive of its
  function at the same threshold voltage (INVxp33 to INVxp67, NAND2xp33 to NAND2xp5,
  NOR2xp33 to NOR2xp67, NAND3xp33 to NAND3x1 and so on) and stops if one is left.
* Parasitics come from a session of their own (``eco/kit_update/extract.tcl``) with the
  derived rules. The session reads the installed Liberty so that the signed netlist can
  be timed before its swaps; every xp33 cell is on its dont-use list. The fill, final
  report and GDS steps then read the derived Liberty, rules and layer RC.
* A pin keeps its wires where its shapes and place stay the same (``ECO_FOOTPRINT``
  geometry): INVxp33 and INVxp67 have the same LEF, and the xp5 cells of the same width
  differ from their xp33 cells in one to three pins.
* Slew, setup (5 ps margin) and hold repair at the new capacitance; cells that changed
  width are legalized with every other cell locked.

port-update-1 (stopped)
-----------------------

The first attempt extracted the parasitics inside the ECO session. The router's first
pass then counted 653,676 violations, printed ``Error2: bp.y() >= ep.y()`` on
zero-length segments, and crashed on ``checkConnectivity break, net in_data[7]``. A DEF
written before and after ``extract_parasitics`` on port-eco-3 shrank from 1,003,586 to
440,922 lines: extraction had rewritten most of the routed wires. Extraction now runs in
its own session and the ECO session reads its SPEF.
