from . import channel, core, cpri, datapath, packets

__all__ = ["channel", "core", "cpri", "datapath", "packets"]
