source $::env(FLOW_DIR)/vce_lane/pdn.tcl

# SUPPLY PINS AT HALF PITCH
# A second set of M6 straps halfway between the lane's own halves the current
# that each supply pin brings into the top's grid, where sign-off enters it
# at the pin's middle. With pairs every 5.4 um the top's floorplan drop
# analysis at 85.5 mW a lane gave 1.88% on VSS against the top's 1.9%, and
# with pairs every 2.7 um 1.31% (doc/derivative.rst, Power and drop).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213
