Release 1.3 pin views
=====================

``chest/chest.lef`` and ``area_est/area_est.lef`` are release 1.3's hand-off
LEF views, written by ``make handoff`` in the release build ``release-7`` of
commit 268ae22 and copied here unchanged. ``make compare-pins
PINS_PREVIOUS=runs/views_1_3`` holds each later release's outlines and pins to
them, since release 1.3 itself is rebuilt only from its release commit.

===========================  ================================================================
View                         SHA-256
===========================  ================================================================
``chest/chest.lef``          7b7d4b906f3c5ccddb52e6ce03451f0d57cebc717bd3f9cc77fd010f7a3b8f89
``area_est/area_est.lef``    54e20d926c4fafb8e2e7c909fe4312588237f2188ffb97b1837194a52783038d
===========================  ================================================================
