# Reference model of cleburne_sla
from .block import ACTIVE, IDLE, WAITING, Block, SlotRecord, StreamRecord
from .constants import group_delay, lane_delay
from .engine import CarrierEngine, ListSource, cosine, farrow, sine
from .frames import CarrierQueue, continues, frame_words
from .lane import Lane, lane_response, pin_stream, reference_cic
from .loopback import loopback
from .scheduler import position, predicted_base
from .timebase import TimeBase
