"""Record generator and table training."""

from model import records, trainer
from model.coder import encode_frame
from model.decoder import decode_frame
from model.tables import fse_fields, literal_fields


def test_record_lengths_and_seeds():
    workload = records.workload_records()
    assert len(workload) == 160
    assert all(records.MINIMUM_LENGTH <= len(record) <= records.MAXIMUM_LENGTH for record in workload)
    assert workload == records.workload_records()
    assert workload[:20] != records.training_records(20)


def test_small_training_round_trips():
    configuration = trainer.train(200, progress=print)
    assert len(configuration.dictionary) == 32768
    lengths = [literal_fields(entry)[0] for entry in configuration.literal]
    assert 1 <= min(lengths) and max(lengths) <= 12
    for table in configuration.fse:
        finds = [fse_fields(entry)[2] for entry in table[:16]]
        assert finds[0] < 0
    stored = 0
    for record in records.workload_records(40):
        frame = encode_frame(record, configuration)
        stored += frame.stored
        assert decode_frame(frame.data, configuration)[0] == record
    assert stored < 10
