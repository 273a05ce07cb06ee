# Specification constants
from fractions import Fraction
import math

CORE_HZ = 82_944_000
TICK_CYCLES = 2160
SLOT_CYCLES = 256
CARRIERS = 8
SAMPLE_HZ = 38_400
INTERPOLATION = 540
LANE_LATENCY = 22
PPS_LATENCY = 3

INC_NOM = 868_749_928
PPS_WINDOW_RESET = 0x0000_A7C6
PPS_REACQUIRE_RESET = 3
INC_CLAMP_LOW = -65536
INC_CLAMP_HIGH = 65535

ADJ_SLEW = 1747
AHEAD_LIMIT = 3_435_973_837
SYMBOL_UNITS = 894_785
STORE_DIBITS = 3840
DESCRIPTORS = 5
POSITION_BITS = 40
RUN_DISTANCE_BITS = 48
PRODUCT_BITS = 56
INDEX_BITS = 24
STREAM_DIBIT_BITS = 21

# frame buffer and scheduler timing
ADMIT_LATENCY = 2
COMMIT_LATENCY = 30
STORE_LATENCY = 2
SNAPSHOT_LEAD = 64
BASE_CYCLE = 2048
ENGINE_OFFSET = 8
TXCLK_FIRST_RISE = 2

SHAPE_H = (
    -5, -7, -7, -5, 0, 8, 18, 29, 38, 42, 38, 25, 0, -34, -74, -113,
    -143, -155, -138, -88, 0, 124, 277, 448, 622, 782, 910, 993, 1022, 993, 910, 782,
    622, 448, 277, 124, 0, -88, -138, -155, -143, -113, -74, -34, 0, 25, 38, 42,
    38, 29, 18, 8, 0, -5, -7, -7, -5,
)
SHAPE_DELAY = 28

# dibit value (bit 1 first) to C4FM level or CQPSK step
DIBIT_LEVEL = (1, 3, -1, -3)
CQPSK_A = (256, 181, 0, -181, -256, -181, 0, 181)

SINE_Q = tuple(round(16383 * math.sin(math.pi * i / 512)) for i in range(257))

FARROW_SCALE = 10923

COMP_COEFF = {
    3: (21487, -4013, 706, -73),
    4: (23214, -5580, 1070, -115),
    5: (25102, -7262, 1497, -166),
}
CIC_SHIFT = {3: 19, 4: 28, 5: 37}
CIC_WIDTH = {3: 37, 4: 46, 5: 55}
CIC_ORDERS = (3, 4, 5)
CIC_ORDER_DEFAULT = 3

SAMPLE_UNITS = Fraction(2 ** 32, SAMPLE_HZ)
CYCLE_UNITS = Fraction(2 ** 32, CORE_HZ)


def _round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def group_delay(order):
    """Transmit group delay G in 2^-32 s for a CIC order (shaping, compensation, CIC, lane)."""
    check_order(order)
    cycles = LANE_LATENCY + 2 * order * 539
    return _round_half_up(31 * SAMPLE_UNITS + cycles * CYCLE_UNITS)


def lane_delay(order):
    """Delay D_lane in 2^-32 s from a lane input sample to the centre of its response at the pins."""
    check_order(order)
    cycles = LANE_LATENCY + 2 * order * 539
    return _round_half_up(3 * SAMPLE_UNITS + cycles * CYCLE_UNITS)


def check_order(order):
    if order not in CIC_ORDERS:
        raise ValueError(f"CIC order {order} is outside 3 to 5")


# two's complement helpers
def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def clamp(value, low, high):
    return high if value > high else low if value < low else value
