"""Bit-exact reference model of the Wheatear-MBG datapath."""

from .top import Config, run
