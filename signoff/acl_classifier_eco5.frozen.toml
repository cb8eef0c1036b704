# written by scripts/eco_config.py from the ECO's plan and edit lists
# (make eco5-config); the ECO's layout step fails while this file differs

[frozen]
start = "build/acl_classifier_eco4/final/acl_classifier.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the rule write registers take new cones that keep a waiting write through a core reset, and filler makes room for the new cells"
except = [
  "_17264_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17265_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17266_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17267_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17268_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17270_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17271_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_17272_",  # AO32x1_ASAP7_75t_R, old rule write cone, no load left
  "_25778_",  # AND2x2_ASAP7_75t_R, old rule write cone, no load left
  "_17263_",  # INVx1_ASAP7_75t_R, old rule write cone, no load left
  "_17262_",  # AND2x2_ASAP7_75t_R, old rule write cone, no load left
  "_25777_",  # INVx1_ASAP7_75t_R, old rule write cone, no load left
]
# Filler removed under the new cells. The placement comparison leaves
# filler out, and an except entry that matches no change fails, so
# these stand here rather than in the list above.
#   FILLER_449_4758  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_450_4751  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4749  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4753  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4763  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4772  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_449_4780  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4783  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_445_4788  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4754  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4758  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4759  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_440_4782  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4813  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4787  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4727  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4741  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_434_4791  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4794  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4763  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4785  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4795  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4754  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_445_4712  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_549_4821  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_549_4835  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_444_4735  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_547_4813  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_543_4808  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4737  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4743  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_543_4830  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4740  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_490_4845  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_437_4745  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_498_4817  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_439_4748  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_495_4822  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_495_4826  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_438_4751  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_493_4828  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_493_4838  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_413_4714  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_435_4750  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_435_4756  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_427_4806  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_427_4828  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_432_4805  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_432_4819  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4816  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4798  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4793  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4771  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4769  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_447_4745  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_499_4792  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_495_4787  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_449_4748  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_468_4807  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_472_4787  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_471_4792  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_444_4753  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_469_4800  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_438_4765  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_433_4756  DECAPx10_ASAP7_75t_L, filler under a new cell

# the ECO's own bounds: new cells of the plan and buffers before them; the old cone's cells;
# nets whose pins change, nets that go with the old cone, and held
# nets that the router had to open beside the new wiring
[[goal]]
figure = "cells_added"
max = 66

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 129  # 117 + 12 + 0

[[goal]]
figure = "cells_moved"
max = 0
