# =============================================================================
# rls_model.py : slice and top models of the RLS predictor
# =============================================================================

import rls_factored as uf
import rls_numerics as nm

SAMPLE = 0
SET_LAMBDA = 1
SET_THRESHOLD = 2
RESET_MATRIX = 3
READ_CONFIG = 4

REQUEST_LENGTH = {SAMPLE: 2, SET_LAMBDA: 1, SET_THRESHOLD: 1, RESET_MATRIX: 1, READ_CONFIG: 1}

MARKER = 0xA5C3
STATES = 128
SLICES = 4
LOCAL_STATES = 32
COUNT_MAX = 0xFFFF

MASK128 = (1 << 128) - 1


# -----------------------------------------------------------------------------
# Field helpers
# -----------------------------------------------------------------------------

def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def request_header(kind, state, tag=0, value=0, length=None, marker=MARKER):
    if length is None:
        length = REQUEST_LENGTH.get(kind, 1)
    return ((marker << 112) | ((kind & 15) << 108) | ((length & 15) << 104)
            | ((tag & 63) << 98) | ((value & 0xFFFF) << 16) | (state & 127))


def dispatch_word(kind, state, tag, snr=0, data0=0, data1=0, data2=0):
    return (data0 | (data1 << 128) | (data2 << 256) | (kind << 384) | (state << 387)
            | (tag << 394) | (snr << 400))


def decode_dispatch(word):
    return {
        "data0": field(word, 127, 0),
        "data1": field(word, 255, 128),
        "data2": field(word, 383, 256),
        "kind": field(word, 386, 384),
        "state": field(word, 393, 387),
        "tag": field(word, 399, 394),
        "snr": field(word, 415, 400),
    }


def result_word(data, kind, state, tag, snr=0, below=0, updated=0, saturation=0):
    return (data | (kind << 128) | (state << 131) | (tag << 138) | (snr << 144)
            | (below << 160) | (updated << 161) | (saturation << 162))


def decode_result(word):
    return {
        "data": field(word, 127, 0),
        "kind": field(word, 130, 128),
        "state": field(word, 137, 131),
        "tag": field(word, 143, 138),
        "snr": field(word, 159, 144),
        "below": field(word, 160, 160),
        "updated": field(word, 161, 161),
        "saturation": field(word, 162, 162),
    }


def result_header(result):
    fields = decode_result(result)
    return ((MARKER << 112) | ((fields["kind"] + 8) << 108) | (2 << 104) | (fields["tag"] << 98)
            | (fields["saturation"] << 34) | (fields["updated"] << 33) | (fields["below"] << 32)
            | (fields["snr"] << 16) | fields["state"])


# The exponents es and wexp are signed, 8 and 5 bits wide.
def config_data(lam, ilam, threshold, stored, saturation_count, drop_count):
    es, ul, wl, wexp = stored[2], stored[3], stored[5], stored[6]
    return ((lam & 0xFFFF) | (ilam[0] << 16) | ((ilam[1] & 0xFF) << 32) | (threshold << 40)
            | ((es & 0xFF) << 56) | (ul << 64) | ((wexp & 0x1F) << 69) | (wl << 74)
            | (saturation_count << 80) | (drop_count << 96))


# -----------------------------------------------------------------------------
# Slice: 32 local states, dispatch word in, result word out
# -----------------------------------------------------------------------------

# stored holds (U, D, es, ul, W, wl, wexp) as rls_factored keeps them.
class StateRegs:
    def __init__(self):
        self.lam = nm.LAMBDA_INIT
        self.ilam = nm.recip(nm.normF(nm.LAMBDA_INIT, 15))[0]
        self.threshold = 0
        self.reset_matrix()

    def reset_matrix(self):
        self.stored = uf.initial()


class SliceModel:
    def __init__(self, revision="A"):
        self.revision = nm.revision_name(revision)
        self.reset()

    def reset(self):
        self.states = [StateRegs() for _ in range(LOCAL_STATES)]
        self.saturation_count = 0
        self.last_trace = None

    def count_saturation(self):
        self.saturation_count = min(self.saturation_count + 1, COUNT_MAX)

    def execute(self, word):
        op = decode_dispatch(word)
        kind = op["kind"]
        regs = self.states[op["state"] >> 2]
        self.last_trace = None

        # sample: update and prediction
        if kind == SAMPLE:
            s_now = nm.unpack_complex(op["data0"])
            s_prev = nm.unpack_complex(op["data1"])
            s_prev2 = nm.unpack_complex(op["data2"])
            x = s_prev + s_prev2
            z = s_now + s_prev
            write_back = nm.writes_back(self.revision, op["snr"], regs.threshold)
            trace = {"before": regs.stored}
            regs.stored, y, sat_r, sat_e = uf.update(regs.stored, regs.lam, regs.ilam, s_now, x, z,
                                                     write_back=write_back, trace=trace)
            if sat_r or sat_e:
                self.count_saturation()
            trace.update(ilam=regs.ilam, sat_r=sat_r, sat_e=sat_e, y=y, written=write_back)
            self.last_trace = trace
            below = int(nm.below_threshold(op["snr"], regs.threshold))
            flag = int(nm.saturation_flag(self.revision, sat_r, sat_e))
            return result_word(nm.pack_complex(y), kind, op["state"], op["tag"], op["snr"],
                               below=below, updated=int(write_back), saturation=flag)

        # configuration
        value = field(op["data0"], 15, 0)
        if kind == SET_LAMBDA:
            regs.lam = value
            regs.ilam, saturated = nm.recip(nm.normF(value, 15))
            if saturated:
                self.count_saturation()
        elif kind == SET_THRESHOLD:
            regs.threshold = value
        elif kind == RESET_MATRIX:
            regs.reset_matrix()
        data = config_data(regs.lam, regs.ilam, regs.threshold, regs.stored,
                           self.saturation_count, field(op["data0"], 31, 16))
        return result_word(data, kind, op["state"], op["tag"])


# -----------------------------------------------------------------------------
# Top: SRS beats in, result packets out
# -----------------------------------------------------------------------------

class TopModel:
    def __init__(self, revision="A"):
        self.revision = nm.revision_name(revision)
        self.reset()

    def reset(self):
        self.slices = [SliceModel(self.revision) for _ in range(SLICES)]
        self.history = [(0, 0)] * STATES
        self.drop_count = 0
        self.framing = "header"
        self.pending = None
        self.dispatch_log = []

    def drop(self):
        self.drop_count = min(self.drop_count + 1, COUNT_MAX)

    def accept_header(self, tlast, data):
        marker = field(data, 127, 112)
        kind = field(data, 111, 108)
        length = field(data, 107, 104)
        if marker != MARKER or kind not in REQUEST_LENGTH or length != REQUEST_LENGTH[kind]:
            self.drop()
            return "header" if tlast else "skip", None
        if kind == SAMPLE:
            if tlast:
                self.drop()
                return "header", None
            self.pending = data
            return "data", None
        if not tlast:
            self.drop()
            return "skip", None
        return "header", (data, None)

    def ingest(self, tlast, data):
        """Take one beat and return an accepted request (header, sample) or None."""
        request = None
        if self.framing == "header":
            self.framing, request = self.accept_header(tlast, data)
        elif self.framing == "data":
            if tlast:
                request = (self.pending, data)
                self.framing = "header"
            else:
                self.drop()
                self.framing = "skip"
            self.pending = None
        elif tlast:
            self.framing = "header"
        return request

    def dispatch(self, header, sample):
        kind = field(header, 111, 108)
        state = field(header, 6, 0)
        tag = field(header, 103, 98)
        value = field(header, 31, 16)
        if kind == SAMPLE:
            s_prev, s_prev2 = self.history[state]
            self.history[state] = (sample, s_prev)
            return dispatch_word(kind, state, tag, snr=value, data0=sample, data1=s_prev,
                                 data2=s_prev2)
        data0 = self.drop_count << 16
        if kind in (SET_LAMBDA, SET_THRESHOLD):
            data0 |= value
        return dispatch_word(kind, state, tag, data0=data0)

    def run(self, beats):
        """Return the result packets (header, data) in request order."""
        packets = []
        for tlast, data in beats:
            request = self.ingest(tlast, data)
            if request is None:
                continue
            word = self.dispatch(*request)
            slice_index = field(word, 393, 387) % SLICES
            self.dispatch_log.append(word)
            result = self.slices[slice_index].execute(word)
            packets.append((result_header(result), field(result, 127, 0)))
        return packets
