# written by scripts/eco_config.py from the ECO's plan and edit lists
# (make eco1-config); the ECO's layout step fails while this file differs

[frozen]
start = "build/acl_classifier/final/acl_classifier.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the alarm compare of release 1.0 is swept once the alarm registers take their new cones, and filler makes room for the new cells"
except = [
  "_23313_",  # AND3x1_ASAP7_75t_L, old alarm compare, no load left
  "_23336_",  # INVx2_ASAP7_75t_L, old alarm compare, no load left
  "_23312_",  # OA211x2_ASAP7_75t_L, old alarm compare, no load left
  "_23335_",  # OR4x2_ASAP7_75t_L, old alarm compare, no load left
  "_23310_",  # AO221x1_ASAP7_75t_L, old alarm compare, no load left
  "_23311_",  # INVx1_ASAP7_75t_L, old alarm compare, no load left
  "_23334_",  # AO21x1_ASAP7_75t_L, old alarm compare, no load left
  "_23309_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23333_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23296_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23308_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23318_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23332_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23299_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23307_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23321_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23331_",  # OA332x1_ASAP7_75t_L, old alarm compare, no load left
  "_23302_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23306_",  # OA331x1_ASAP7_75t_L, old alarm compare, no load left
  "_23324_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23330_",  # OA331x1_ASAP7_75t_L, old alarm compare, no load left
  "_23305_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23327_",  # AO32x1_ASAP7_75t_L, old alarm compare, no load left
  "_23329_",  # OA22x2_ASAP7_75t_L, old alarm compare, no load left
]
# Filler removed under the new cells. The placement comparison leaves
# filler out, and an except entry that matches no change fails, so
# these stand here rather than in the list above.
#   FILLER_424_4713  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4698  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_453_4570  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_453_4592  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_453_4598  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4663  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_406_4653  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_406_4663  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4645  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4659  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4663  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_408_4662  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_408_4668  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4676  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4698  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4704  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4706  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4697  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4711  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_409_4684  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_414_4703  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_414_4709  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_414_4711  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_421_4692  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4661  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_410_4626  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_410_4636  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_455_4603  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_455_4617  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_455_4621  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4662  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4668  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4670  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4660  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4666  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_427_4701  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4702  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4670  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4692  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4672  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4678  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4680  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_413_4714  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4671  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4671  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4651  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_404_4666  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_460_4622  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4635  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4645  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_462_4620  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_462_4634  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_462_4636  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_444_4623  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4724  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4698  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4701  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_421_4714  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4620  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4663  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4669  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4650  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4671  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4626  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4636  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4628  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4638  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4640  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4681  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4683  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4661  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4665  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_417_4709  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4683  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4685  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_472_4541  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_472_4563  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4712  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4714  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4699  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4691  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4695  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4694  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4698  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4733  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_451_4610  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4626  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4654  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4656  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4673  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4675  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4661  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_410_4680  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_408_4687  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_413_4685  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4704  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4694  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4642  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4646  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_406_4683  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4644  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4646  FILLERxp5_ASAP7_75t_L, filler under a new cell

# the ECO's own bounds: new cells of the plan; the old cone's cells;
# nets whose pins change, nets that go with the old cone, and held
# nets that the router had to open beside the new wiring
[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 219  # 167 + 24 + 28

[[goal]]
figure = "cells_moved"
max = 0
