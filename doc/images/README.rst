Pictures
========

``make doc-images`` writes these pictures from the flows' own images, after
``make partition-finish`` (partition) and ``make top-image`` (top), with
ImageMagick. ``partition.png`` and ``partition_placement.png`` show the
partition of run partition-clocked, ``top.png`` the routed top of run
top-clocked and ``top_clock.png`` its clock nets alone
(``TOP_PICTURE_VARIANT`` names the top's run, ``TOP_IMAGE_STAGE=6_final``).
``top_shallow.png`` and ``top_shallow_clock.png`` show the final top of
run top-shallow's fourth run (flow variant ``shallow``, not released),
written by ``make top-image FLOW_VARIANT=shallow TOP_IMAGE_STAGE=6_final``
and ``make doc-images-shallow``. The ``ir_*.png`` drop maps are written by ``make ir-report`` (IR drop
report).
