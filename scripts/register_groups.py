# ------------------------------------------------------------------
# register_groups.py: register groups of the block by RTL name
# ------------------------------------------------------------------
import re

# Synthesis keeps each register under its RTL name with the bit appended and
# a suffix of the cell kind (u_fft.u_line3.line[2][7]$_DFF_P_).
CELL_SUFFIX = re.compile(r"\$_.*$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
CHANNEL = re.compile(r"^g_channel\[(\d+)\]\.u_channel\.(.*)$")

# ------------------------------------------------------------------
# Groups inside a canceller channel
# ------------------------------------------------------------------
AIDING = re.compile(r"^u_registers\.(carrier_\w+|code_count|code_rate|code_phase|code_armed|bit_count|bit_word|bits_armed)$")
CHANNEL_RULES = [
    (AIDING, "aiding registers"),
    (re.compile(r"^u_registers\."), "registers"),
    (re.compile(r"^u_carrier_nco\."), "carrier NCO"),
    (re.compile(r"^u_code_nco\."), "code NCO"),
    (re.compile(r"^u_code_chips\."), "code chips"),
    (re.compile(r"^u_despreader\."), "despreader"),
    (re.compile(r"^u_loop_filter\."), "loop filter"),
    (re.compile(r"^(u_sine_table|u_mixer|u_replica)\.|^amplitude_\w+$|^(on|neg|prompt|early|late)_[45]$"),
     "mixer and replica"),
    (re.compile(r"^(data|valid|first|accumulate|on|replay|phase)_\d$|^out_(data|index|valid)$"),
     "sample pipeline"),
    (re.compile(r"^(next_unread|active|half_active|equal_\w+|primed|reached|queue|end_delay|end_process|decide_delay)$"),
     "period control"),
]

# ------------------------------------------------------------------
# Groups of the other units
# ------------------------------------------------------------------
# Each rule gives the group and the clock that loads it.
RULES = [
    (re.compile(r"^u_command\.u_registers\."), "command registers", "clk_dsp"),
    (re.compile(r"^u_command\.u_input\."), "command input", "clk_dsp"),
    (re.compile(r"^u_command\.u_parser\."), "command parser", "clk_dsp"),
    (re.compile(r"^u_command\.u_queue\."), "response queue", "clk_dsp"),
    (re.compile(r"^u_command\.u_arbiter\."), "report arbiter", "clk_dsp"),
    (re.compile(r"^u_capture\.u_registers\."), "capture registers", "clk_dsp"),
    (re.compile(r"^u_capture\.u_write\."), "capture write", "clk_adc"),
    (re.compile(r"^u_capture\.u_read\."), "capture read", "clk_dsp"),
    (re.compile(r"^u_capture\.u_lock\."), "capture lock", "clk_dsp"),
    (re.compile(r"^u_excision\.u_registers\."), "excision registers", "clk_dsp"),
    (re.compile(r"^u_excision\.u_threshold\."), "excision threshold loop", "clk_dsp"),
    (re.compile(r"^u_excision\.(stage_\w+|out_\w+|output_\w+)$"), "excision data pipeline", "clk_dsp"),
    (re.compile(r"^u_excision\."), "excision averaging", "clk_dsp"),
    (re.compile(r"^u_output\.(reg_rdata|reg_error|request_\w+)$"), "output registers", "clk_dsp"),
    (re.compile(r"^u_output\."), "output stage", "clk_dsp"),
    (re.compile(r"^u_sequencer\."), "frame sequencer", "clk_dsp"),
    (re.compile(r"^u_window\."), "window", "clk_dsp"),
    (re.compile(r"^u_fft\.u_stage(\d)\."), "FFT stage {0}", "clk_dsp"),
    (re.compile(r"^u_fft\.u_rotator(\d)\."), "FFT rotator {0}", "clk_dsp"),
    (re.compile(r"^u_fft\.u_line(\d)\."), "FFT delay {0}", "clk_dsp"),
    (re.compile(r"^u_fft\."), "FFT input and output", "clk_dsp"),
    (re.compile(r"^u_spectrum_reorder\."), "spectrum reorder", "clk_dsp"),
    (re.compile(r"^u_time_reorder\."), "time reorder", "clk_dsp"),
    (re.compile(r"^(u_dsp_clock_controller|u_dsp_reset_sync|u_cmd_reset_sync)\."),
     "clk_dsp controller and resets", "clk_dsp"),
    (re.compile(r"^(u_adc_clock_controller|u_adc_reset_sync)\."), "clk_adc controller and reset", "clk_adc"),
]


def register_name(instance):
    """RTL name of a register bit from its cell's instance name."""
    return CELL_SUFFIX.sub("", instance.lstrip("\\"))


def classify(name):
    """Group and clock of one register bit, or None when no rule holds."""
    variable = TRAILING_INDEX.sub("", register_name(name))
    channel = CHANNEL.match(variable)
    if channel:
        for pattern, group in CHANNEL_RULES:
            if pattern.search(channel.group(2)):
                return f"channel {channel.group(1)} {group}", "clk_dsp"
        return None
    for pattern, group, clock in RULES:
        match = pattern.search(variable)
        if match:
            return group.format(*match.groups()), clock
    return None


def unit_of(name):
    """Top-level unit in an instance name, channels by number."""
    plain = name.lstrip("\\")
    channel = CHANNEL.match(plain)
    if channel:
        return f"g_channel[{channel.group(1)}].u_channel"
    head = plain.split(".", 1)[0]
    return head if "." in plain and head.startswith("u_") else None
