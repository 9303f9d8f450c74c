from .aligner import AlignedBeat, Aligner
from .engine import ERROR_NO_REGISTER, ERROR_NONE, Engine
from .lane import Lane, OutputBeat

__all__ = [
    "AlignedBeat",
    "Aligner",
    "ERROR_NO_REGISTER",
    "ERROR_NONE",
    "Engine",
    "Lane",
    "OutputBeat",
]
