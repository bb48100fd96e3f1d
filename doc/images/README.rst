Pictures
========

``make doc-images`` writes these pictures from the flows' own images, after
``make partition-finish`` (partition) and ``make top-image`` (top), with
ImageMagick. ``partition.png`` and ``partition_placement.png`` show the
partition of run partition-clocked, ``top.png`` the final top of release
1.2 (run make-signoff-1.2b) and ``top_clock.png`` its clock nets
alone, drawn by ``make top-image TOP_IMAGE_STAGE=6_final``
(``TOP_PICTURE_VARIANT`` names another variant's images). The ``ir_*.png`` drop maps are written by ``make ir-report`` (IR drop
report).

``top_eco1.png`` is release 1.1's final top after the slot-start ECO (run
eco1) and ``eco1_edits.png`` the ECO's new registers and gates
(highlighted) beside the slot number in the spine, both drawn by ``make
eco-image`` and written here by ``make doc-images-eco`` at commit 2bf5024,
whose Makefile holds the ECO's targets.
