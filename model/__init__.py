# Halley-DEC reference model

from .halley_model import HalleyModel, WindowRecord, decode_window
from .workload import Workload

__all__ = ["HalleyModel", "WindowRecord", "Workload", "decode_window"]
