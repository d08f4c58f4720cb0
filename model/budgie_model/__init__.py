from .arbiter import LaneArbiter, SectorSkid
from .core import BudgieCore
from .heap import HeapLane, ReplaceTopHeap
from .merge import FifoOverflow, LaneMerge
from .window import CoincidenceWindow, Settings
