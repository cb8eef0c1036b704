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
#   FILLER_451_4610  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_451_4632  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_421_4692  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_427_4701  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4671  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4681  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_460_4557  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4645  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_406_4653  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_406_4663  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_408_4662  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_408_4668  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4626  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4636  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4628  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4638  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4640  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4661  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4671  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4676  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4698  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4704  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4706  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_445_4630  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_445_4644  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4683  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4670  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4662  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4668  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4670  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4672  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4663  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_410_4626  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_410_4636  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4660  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4666  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4692  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_411_4604  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_432_4599  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_432_4621  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4663  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_418_4669  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4702  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_446_4611  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_419_4698  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4659  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4663  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_417_4635  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_417_4641  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4712  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4714  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_424_4713  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4625  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4635  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_420_4637  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_442_4626  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_434_4596  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_434_4618  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_431_4598  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_430_4608  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_430_4630  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_430_4632  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4630  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4650  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_404_4623  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_404_4637  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4651  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_404_4666  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4666  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_422_4694  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_416_4694  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4691  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4695  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4724  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4697  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4683  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4685  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_471_4569  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_423_4704  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_423_4706  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_428_4716  DECAPx2_ASAP7_75t_L, filler under a new cell
#   FILLER_426_4699  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4698  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4678  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_415_4680  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4661  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4665  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_455_4665  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_469_4553  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4654  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4656  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_444_4595  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_444_4597  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_425_4615  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4644  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4646  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_405_4671  DECAPx6_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4619  DECAPx4_ASAP7_75t_L, filler under a new cell
#   FILLER_412_4629  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_413_4685  DECAPx1_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4673  FILLER_ASAP7_75t_L, filler under a new cell
#   FILLER_403_4675  FILLERxp5_ASAP7_75t_L, filler under a new cell
#   FILLER_407_4704  DECAPx10_ASAP7_75t_L, filler under a new cell
#   FILLER_476_4528  DECAPx10_ASAP7_75t_L, filler under a new cell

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
max = 206  # 167 + 24 + 15

[[goal]]
figure = "cells_moved"
max = 0
