// Front end and navigation tracker for the testbench: 2-bit samples of up to
// four reflections in Gaussian noise, and code epochs placed in time. The code
// phase of every reflection restarts at each epoch, as the direct signal's does.
module ddmc_frontend
  import ddmc_tb_pkg::*;
(
  input  logic       smp_clk,
  output logic [1:0] smp_data,
  output logic       nav_epoch
);

  source_t source = SOURCE_SIGNAL;
  real     sample_period_ns = 61.094;
  real     clock_period_ns = 9.434;
  real     noise = 1.0;
  real     threshold = 1.0;
  real     code_rate = 1.0 / 16.0;
  bit      code_negative = 0;

  int      reflections = 0;
  int      reflection_prn [4];
  real     reflection_delay [4];
  real     reflection_hertz [4];
  real     reflection_amplitude [4];
  real     reflection_phase [4];
  bit      chips [33][1023];
  bit      chips_made [33];

  scene_t  scene_plan [$];
  real     epoch_plan [$];
  real     epoch_signal [$];
  real     epoch_reference = 0.0;
  int      scene_epochs = 0;
  real     last_epoch_ns = 0.0;
  int      epochs_sent = 0;
  longint  samples_sent = 0;

  function automatic void make_chips(int prn);
    bit code [1023];
    if (!chips_made[prn]) begin
      gold_code(prn, code);
      chips[prn] = code;
      chips_made[prn] = 1;
    end
  endfunction

  function automatic void add_reflection(int prn, real delay_chips, real hertz, real amplitude);
    make_chips(prn);
    reflection_prn[reflections] = prn;
    reflection_delay[reflections] = delay_chips;
    reflection_hertz[reflections] = hertz;
    reflection_amplitude[reflections] = amplitude;
    reflection_phase[reflections] = real'($urandom_range(0, 999)) / 1000.0;
    reflections++;
  endfunction

  function automatic void clear_reflections();
    reflections = 0;
  endfunction

  function automatic void use_scene(scene_t scene);
    source = scene.source;
    reflections = 0;
    for (int i = 0; i < scene.count; i++)
      add_reflection(scene.prn[i], scene.delay[i], scene.hertz[i], scene.amplitude[i]);
  endfunction

  function automatic void plan_epoch(real time_ns);
    epoch_plan.push_back(time_ns);
    epoch_signal.push_back(time_ns);
  endfunction

  function automatic real next_epoch_after(real samples);
    real base;
    base = epoch_plan.size() > 0 ? epoch_plan[$] : last_epoch_ns;
    return base + samples * sample_period_ns;
  endfunction

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'($urandom) + 1.0) / 4294967297.0;
    u2 = real'($urandom) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic int chip_at(int prn, real phase_chips);
    real wrapped;
    int  index;
    wrapped = phase_chips - CODE_PERIOD_CHIPS * $floor(phase_chips / CODE_PERIOD_CHIPS);
    index = $rtoi(wrapped);
    if (index > 1022)
      index = 1022;
    return chips[prn][index] ? -1 : 1;
  endfunction

  function automatic logic [1:0] next_sample(real capture_ns);
    real signal;
    real since_epoch;
    int  chip;
    // a new scene starts a few samples before its epoch, so that no block
    // takes a sample of the scene before
    if (epoch_signal.size() > scene_epochs && epoch_signal[scene_epochs] <= capture_ns + 4.0 * sample_period_ns) begin
      scene_epochs++;
      if (scene_plan.size() > 0)
        use_scene(scene_plan.pop_front());
    end
    while (epoch_signal.size() > 0 && epoch_signal[0] <= capture_ns) begin
      epoch_reference = epoch_signal.pop_front();
      scene_epochs--;
    end
    since_epoch = (capture_ns - epoch_reference) / sample_period_ns;
    case (source)
      SOURCE_ALTERNATE:
        return {samples_sent[0], 1'b0};
      SOURCE_CODE: begin
        chip = chip_at(reflection_prn[0], since_epoch * code_rate - reflection_delay[0]);
        return {(chip < 0) ^ code_negative, 1'b1};
      end
      default: begin
        signal = noise * gaussian();
        for (int i = 0; i < reflections; i++) begin
          chip = chip_at(reflection_prn[i], since_epoch * code_rate - reflection_delay[i]);
          signal += reflection_amplitude[i] * chip
                    * $cos(6.283185307179586 * (reflection_hertz[i] / SAMPLE_RATE_HZ
                                                * (capture_ns / sample_period_ns)
                                                + reflection_phase[i]));
        end
        return {signal < 0.0, (signal < 0.0 ? -signal : signal) > threshold};
      end
    endcase
  endfunction

  // samples, driven at the falling edge and captured at the next rising one
  always @(negedge smp_clk) begin
    smp_data <= next_sample($realtime + sample_period_ns / 2.0);
    samples_sent++;
  end

  // epochs, each in the clock cycle nearest its planned time; called by the
  // testbench at every falling edge of clk
  function automatic void epoch_step();
    nav_epoch = 1'b0;
    if (epoch_plan.size() > 0 && epoch_plan[0] <= $realtime + clock_period_ns / 2.0) begin
      last_epoch_ns = epoch_plan.pop_front();
      nav_epoch = 1'b1;
      epochs_sent++;
    end
  endfunction

  initial begin
    smp_data = 2'b00;
    nav_epoch = 1'b0;
  end

endmodule
