.. ============================================================================
.. index.rst : sweep engine documents
.. ============================================================================

==============================
Sweep engine documentation
==============================

The sweep engine ``mfe`` keeps the order book of one symbol group of the
equities matching accelerator and matches incoming orders against it, in
ASAP7 at 850 MHz.

The documents are listed in the following table.

=====================  ================================================
Document               Content
=====================  ================================================
``spec.rst``           Sweep engine specification: architecture,
                       pipeline, floorplan, budgets and verification
``interface.rst``      Sweep engine interface specification: ports,
                       records, registers, resets and ordering rules
``integration.rst``    Integration notes for the chip
``design_review.rst``  Faults found in the plan and their fixes
``release.rst``        Release 1.0: content, sign-off and open items
``release-1.1.rst``    Release 1.1: spare cells, crosstalk, revision B1
``release-1.2.rst``    Release 1.2: timing models that hold, revision
                       B1 confined to its nets
``release-1.3.rst``    Release 1.3: the 950 MHz grade of revision B1
``release-1.4.rst``    Release 1.4: recovery of the 950 MHz grade
``release-1.5.rst``    Release 1.5: handshake and credit counter
                       mended in every revision
``release-1.6.rst``    Release 1.6: revision B1 with the mends, on
                       new cells
``release-1.7.rst``    Release 1.7: hand-off views of the delivered
                       databases
=====================  ================================================
