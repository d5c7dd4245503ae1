from .domain import BANKS, CHAINS, Domain, x_mask, x_sources
from .engine import Fault, channel_data, fail_bits, run_entry
from .golden import make_record, make_records, masks_for, rule_seeds
from .records import Record, location, read_record, sram_images
from .schedule import Entry, Result, run_schedule, start_check
