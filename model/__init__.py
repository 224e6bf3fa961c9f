from .convolver_model import (AmbiguousSchedule, Convolver, clear_packet, delay_packet,
                              enable_packet, sample_beats, segment_packet, segment_words)
