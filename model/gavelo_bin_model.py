from dataclasses import dataclass, field

PIXEL_MAX = 4095

EOL_EARLY = 1
EOL_LATE = 2
SOF_MIDROW = 4

FULLRES = 0
BIN2 = 1
BIN4 = 2

# REGISTER MAP
REG_ID = 0x000
REG_CTRL = 0x004
REG_WIDTH = 0x008
REG_COMMIT = 0x00C
REG_STATUS = 0x010
REG_ERROR = 0x014
REG_IRQ_EN = 0x018
REG_FRAME_COUNT = 0x01C
REG_BIST_FAIL_MAP = 0x020
REG_WEIGHT = (0x040, 0x044, 0x048, 0x04C)
REG_OFFSET = 0x050

ID_VALUE = 0x47420001


def width_is_legal(width):
    return 64 <= width <= 2048 and width % 32 == 0


@dataclass
class Config:
    """Working registers as the pixel side holds them after a load."""

    ctrl: int = 0x7
    width: int = 2048
    weights: list = field(default_factory=lambda: [[4, 4, 4, 4] for _ in range(4)])
    offset_x: list = field(default_factory=lambda: [0, 0, 0, 0])
    offset_y: list = field(default_factory=lambda: [0, 0, 0, 0])

    def __post_init__(self):
        if not width_is_legal(self.width):
            raise ValueError(f"illegal WIDTH {self.width}")
        for color in range(4):
            for tap in range(4):
                if not 0 <= self.weights[color][tap] < 32:
                    raise ValueError("weights are 5 bits")

    def enabled(self, plane):
        return bool((self.ctrl >> plane) & 1)

    def weight_word(self, color):
        word = 0
        for tap in range(4):
            word |= self.weights[color][tap] << (8 * tap)
        return word

    def offset_word(self):
        word = 0
        for color in range(4):
            word |= self.offset_x[color] << color
            word |= self.offset_y[color] << (8 + color)
        return word

    def registers(self):
        """Register values in the order CTRL, WIDTH, WEIGHT0 to WEIGHT3, OFFSET."""
        return [self.ctrl & 0x7, self.width] + [self.weight_word(c) for c in range(4)] + [self.offset_word()]

    @classmethod
    def from_registers(cls, ctrl, width, weight_words, offset_word):
        weights = [[(weight_words[c] >> (8 * t)) & 0x1F for t in range(4)] for c in range(4)]
        offset_x = [(offset_word >> c) & 1 for c in range(4)]
        offset_y = [(offset_word >> (8 + c)) & 1 for c in range(4)]
        return cls(ctrl & 0x7, width & 0xFFF, weights, offset_x, offset_y)


RESET_CONFIG = Config()


# BINNING ARITHMETIC

def bayer_color(row, column):
    return 2 * (row % 2) + (column % 2)


def edge_tap(image, row, column):
    """Input pixel with the frame's top and left edges taken from the nearest same-color pixel."""
    if row < 0:
        row += 2
    if column < 0:
        column += 2
    return image[row][column]


def bin2_pixel(image, config, y, x):
    k, a = divmod(y, 2)
    m, b = divmod(x, 2)
    color = 2 * a + b
    r0 = 4 * k + a - 2 * config.offset_y[color]
    q0 = 4 * m + b - 2 * config.offset_x[color]
    w = config.weights[color]
    total = (w[0] * edge_tap(image, r0, q0) + w[1] * edge_tap(image, r0, q0 + 2)
             + w[2] * edge_tap(image, r0 + 2, q0) + w[3] * edge_tap(image, r0 + 2, q0 + 2))
    return min(PIXEL_MAX, (total + 8) >> 4)


def bin2_row(image, config, y):
    return [bin2_pixel(image, config, y, x) for x in range(config.width // 2)]


def bin4_row(bin2_rows, width, y4):
    k4, a = divmod(y4, 2)
    y0 = 4 * k4 + a
    top = bin2_rows[y0]
    bottom = bin2_rows[y0 + 2]
    row = []
    for x4 in range(width // 4):
        m4, b = divmod(x4, 2)
        x0 = 4 * m4 + b
        total = top[x0] + top[x0 + 2] + bottom[x0] + bottom[x0 + 2]
        row.append((total + 2) >> 2)
    return row


def bin2_row_made_by(input_row):
    """2x2 row that completes with this input row, or None."""
    phase = input_row % 4
    if phase == 2:
        return input_row // 2 - 1
    if phase == 3:
        return (input_row - 1) // 2
    return None


def bin4_row_made_by(bin2_row_index):
    phase = bin2_row_index % 4
    if phase < 2:
        return None
    return 2 * (bin2_row_index // 4) + phase - 2


def pack_beats(pixels, first_of_frame):
    """Split one row into beats of eight pixels: (tuser, tlast, data)."""
    beats = []
    count = len(pixels) // 8
    for j in range(count):
        data = 0
        for i in range(8):
            data |= pixels[8 * j + i] << (12 * i)
        beats.append((int(first_of_frame and j == 0), int(j == count - 1), data))
    return beats


# STREAM ENGINE

class Engine:
    """Accepted input beats in, beats of each plane out, with the marker rules."""

    def __init__(self, config=RESET_CONFIG):
        self.loaded = config
        self.state = "wait_sof"
        self.frame_config = None
        self.row = []
        self.image = []
        self.bin2 = {}
        self.errors = 0
        self.frame_count = 0
        self.out = {FULLRES: [], BIN2: [], BIN4: []}
        self.rows_done = []
        self.pad_beats = 0

    def load(self, config):
        self.loaded = config

    def clear_errors(self):
        self.errors = 0

    def abort_frame(self):
        """Memory BIST: the frame in progress is dropped and input waits for px_sof."""
        self.state = "wait_sof"
        self.row = []
        self.image = []
        self.bin2 = {}

    def beat(self, pixels, sof=False, eol=False):
        """Takes one accepted beat. pad_beats then gives the pad beats that it started."""
        assert len(pixels) == 4
        self.pad_beats = 0
        if sof:
            if self.state == "row" and self.row:
                self.errors |= SOF_MIDROW
                self._pad_row()
            self._start_frame()
        elif self.state == "wait_sof":
            return
        elif self.state == "late":
            if eol:
                self.state = "row"
            return

        self.row.extend(pixels)
        width = self.frame_config.width
        if len(self.row) == width:
            if not eol:
                self.errors |= EOL_LATE
                self.state = "late"
            self._close_row()
        elif eol:
            self.errors |= EOL_EARLY
            self._pad_row()

    def _start_frame(self):
        self.frame_count = (self.frame_count + 1) % 65536
        self.frame_config = self.loaded
        self.image = []
        self.bin2 = {}
        self.row = []
        self.state = "row"

    def _pad_row(self):
        self.pad_beats += (self.frame_config.width - len(self.row)) // 4
        self.row.extend([0] * (self.frame_config.width - len(self.row)))
        self._close_row()

    def _close_row(self):
        config = self.frame_config
        r = len(self.image)
        self.image.append(self.row)
        self.row = []
        if config.enabled(FULLRES):
            self.out[FULLRES].extend(pack_beats(self.image[r], r == 0))

        y = bin2_row_made_by(r)
        if y is not None:
            self.bin2[y] = bin2_row(self.image, config, y)
            if config.enabled(BIN2):
                self.out[BIN2].extend(pack_beats(self.bin2[y], y == 0))
            y4 = bin4_row_made_by(y)
            if y4 is not None and config.enabled(BIN4):
                self.out[BIN4].extend(pack_beats(bin4_row(self.bin2, config.width, y4), y4 == 0))

        self.rows_done.append(tuple(len(self.out[p]) for p in (FULLRES, BIN2, BIN4)))


def beat_word(pixels):
    word = 0
    for i, pixel in enumerate(pixels):
        word |= (pixel & 0xFFF) << (12 * i)
    return word


def word_pixels(word, count):
    return [(word >> (12 * i)) & 0xFFF for i in range(count)]


# REGISTER FILE

RW_MASKS = {
    REG_CTRL: 0x7,
    REG_WIDTH: 0xFFF,
    REG_IRQ_EN: 0xF,
    REG_WEIGHT[0]: 0x1F1F1F1F,
    REG_WEIGHT[1]: 0x1F1F1F1F,
    REG_WEIGHT[2]: 0x1F1F1F1F,
    REG_WEIGHT[3]: 0x1F1F1F1F,
    REG_OFFSET: 0x0F0F,
}

RESET_VALUES = {
    REG_ID: ID_VALUE,
    REG_CTRL: 0x7,
    REG_WIDTH: 0x800,
    REG_COMMIT: 0,
    REG_STATUS: 0,
    REG_ERROR: 0,
    REG_IRQ_EN: 0,
    REG_FRAME_COUNT: 0,
    REG_BIST_FAIL_MAP: 0,
    REG_WEIGHT[0]: 0x04040404,
    REG_WEIGHT[1]: 0x04040404,
    REG_WEIGHT[2]: 0x04040404,
    REG_WEIGHT[3]: 0x04040404,
    REG_OFFSET: 0,
}

READ_ONLY = (REG_ID, REG_STATUS, REG_ERROR, REG_FRAME_COUNT, REG_BIST_FAIL_MAP)


class Registers:
    """Register side as seen over APB, with the pixel-domain status given by the caller."""

    def __init__(self):
        self.values = dict(RESET_VALUES)
        self.snapshot = Config()
        self.busy = False

    def write(self, address, data):
        """Returns pslverr."""
        if address not in self.values or address in READ_ONLY:
            return True
        if address == REG_WIDTH and not width_is_legal(data):
            return True
        if address == REG_COMMIT:
            if self.busy and data & 0x3:
                return True
            if data & 0x1:
                self.snapshot = self.working_config()
            return False
        self.values[address] = data & RW_MASKS[address]
        return False

    def read(self, address, status=None):
        """Returns (pslverr, data)."""
        if address not in self.values:
            return True, 0
        if status is not None and address in status:
            return False, status[address]
        return False, self.values[address]

    def working_config(self):
        return Config.from_registers(self.values[REG_CTRL], self.values[REG_WIDTH],
                                     [self.values[a] for a in REG_WEIGHT], self.values[REG_OFFSET])
