engine-ir-trial-1: the engine's clock buffers at the row ends, and an ECO move
=============================================================================

A trial on the engine's final database of engine-route-3 (after its flavour-swap ECO), in scratch scripts outside the flow, to judge whether an ECO could clear the VSS drop of engine-signoff-3 (0.381% against the engine's 0.3% share) without a new clock tree.

Cause
-----

The rails of the rows that end against the memory ``u_staging_1`` stop at x 128.196 um; the cell grid's M5 straps stand every 2.16 um, and the last VSS strap that a rail meets is at x 126.06 um (the next, at x 128.22 um, lies past the rail's end). The two memory clock buffers at the drop's peak, ``memory_clock_buffer_3`` and ``_4`` (BUFx8), stand at x 127.44 to 128.09 um, one above the other on one VSS rail, 1.6 um beyond that strap, and draw their current along the 18 nm rails of M1 and M2.

Counting every clock cell (buffer, inverter or clock gate on a clock net) whose centre lies more than 1.2 um from the nearest via stack of either rail it sits on found 41: 40 at the east ends of those rows (x 127.1 to 127.8 um), namely the two memory clock buffers, 31 buffers and 5 clock gates of the packer's line store and 2 leaf buffers of the register tree, and one more memory clock buffer (``memory_clock_buffer_12``) at x 36.1 um.

ECO move
--------

The 41 cells were moved to the site whose centre lies over the nearest via stack, every other cell held, and placement legalised: 34 moved, some to a neighbouring row, and 7 stayed at x 127.06 to 127.12 um for want of room. Detailed routing of their nets (after a new global route of the whole engine, as in the flow's ECO) ran 20 minutes over the whole engine at four threads and stopped with ``DRT-1231`` (pin ``u_packer/u_lines/bank_data[330]$_DFF_P_/SE`` without an access point) at 70%, with 342 markers open.

Outcome
-------

No drop figure was reached. An ECO move of this many clock cells touches the tree's balance and costs a full route, with the access-point failures that the flow's ECO already works round; the cleaner cure is in the floorplan: keep cells off the last 2 um of a row whose rail ends short of a strap, or carry the rail to the next strap. Either reruns the engine from placement, and a change of the engine's views reruns the top from its clock tree, so neither was started in this session.
