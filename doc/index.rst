.. ------------------------------------------------------------------
.. index.rst: master document of the block documentation
.. ------------------------------------------------------------------

=============
Agraffe-ISU
=============

Agraffe-ISU is the interference suppressor and canceller of one wideband GNSS channel. It cancels
spread interferers (one channel in this build, up to two by its parameter) in the time domain, removes narrowband interference by excision in the
frequency domain, and sends cleaned 8-bit I/Q to the correlators at a fixed latency. It is one
hardened block in IHP SG13G2, placed twice on the chip from one layout.

The specification describes the design, its units, frame, memories, floorplan, clock trees and test.
The interface document states what is seen at the ports and registers. The integration notes give the
rules for the chip around the block, and the review lists the faults found in the plan and their
fixes.

The documents are listed below.

* `Specification <specification.html>`_
* `Interface <interface.html>`_
* `Integration notes <integration.html>`_
* `Design review <design_review.html>`_
* `Verification <verification.html>`_
* `Own checks <checks.html>`_
