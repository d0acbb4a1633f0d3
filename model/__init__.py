"""Bit-exact reference model of the rdo_lane transform rate-distortion lane."""
