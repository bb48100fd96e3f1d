Pictures
========

``make doc-images`` writes these pictures from the flows' own images, after
``make partition-finish`` (partition) and ``make top-image`` (top), with
ImageMagick. ``partition.png`` and ``partition_placement.png`` show the
partition of run partition-signoff, and ``top.png`` the routed top of run top-final
(``TOP_PICTURE_VARIANT`` names the top's run, ``TOP_IMAGE_STAGE=6_final``).
