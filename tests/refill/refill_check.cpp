#include "Vrefill_pair.h"
#include "verilated.h"

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <mutex>
#include <thread>
#include <vector>

namespace {

constexpr uint32_t OVER_STRIDE = 1025;
constexpr int SHOWN = 8;

struct Tally {
  uint64_t checked = 0;
  uint64_t mismatches = 0;
};

std::mutex report_lock;
int shown = 0;

void report(uint32_t rate, uint32_t ticks, bool over, uint32_t written, uint32_t product) {
  std::lock_guard<std::mutex> guard(report_lock);
  if (shown >= SHOWN)
    return;
  shown++;
  std::printf("mismatch: rate %u ticks %u ticks_over %d: written %u, product %u\n",
              rate, ticks, over ? 1 : 0, written, product);
}

// tick counts checked with ticks_over set, the same for every rate
std::vector<uint32_t> over_sample(uint32_t token_bits) {
  std::vector<uint32_t> sample;
  for (uint32_t ticks = 0; ticks < (1u << token_bits); ticks += OVER_STRIDE)
    sample.push_back(ticks);
  for (uint32_t k = 1; k < token_bits; k++) {
    sample.push_back(1u << k);
    sample.push_back((1u << k) - 1);
  }
  return sample;
}

void check_rates(uint32_t first, uint32_t last, uint32_t ticks_count, const std::vector<uint32_t>* sample,
                 Tally* tally) {
  auto context = std::make_unique<VerilatedContext>();
  auto model = std::make_unique<Vrefill_pair>(context.get());

  auto compare = [&](uint32_t rate, uint32_t ticks, bool over) {
    model->ticks = ticks;
    model->eval();
    tally->checked++;
    if (model->written != model->product) {
      tally->mismatches++;
      report(rate, ticks, over, model->written, model->product);
    }
  };

  for (uint32_t rate = first; rate < last; rate++) {
    model->rate = rate;

    model->ticks_over = 0;
    for (uint32_t ticks = 0; ticks < ticks_count; ticks++)
      compare(rate, ticks, false);

    model->ticks_over = 1;
    for (uint32_t ticks : *sample)
      compare(rate, ticks, true);
  }

  model->final();
}

}

int main(int argc, char** argv) {
  const int threads = argc == 2 ? std::atoi(argv[1]) : 0;
  if (threads < 1 || threads > 64) {
    std::fprintf(stderr, "usage: %s THREADS\n", argv[0]);
    return 2;
  }
  const auto start = std::chrono::steady_clock::now();

  // widths as the rtl has them
  uint32_t rate_bits;
  uint32_t token_bits;
  {
    auto context = std::make_unique<VerilatedContext>();
    auto model = std::make_unique<Vrefill_pair>(context.get());
    model->eval();
    rate_bits = model->rate_width;
    token_bits = model->token_width;
    model->final();
  }
  if (rate_bits < 1 || rate_bits > 16 || token_bits < 1 || token_bits > 24) {
    std::printf("FAIL  refill: widths of %u rate bits and %u token bits are out of the testbench's range\n",
                rate_bits, token_bits);
    return 2;
  }
  const uint32_t rates = 1u << rate_bits;
  const uint32_t ticks_count = 1u << token_bits;

  const std::vector<uint32_t> sample = over_sample(token_bits);
  std::vector<Tally> tallies(threads);
  std::vector<std::thread> workers;
  for (int t = 0; t < threads; t++) {
    const uint32_t first = uint64_t(rates) * t / threads;
    const uint32_t last = uint64_t(rates) * (t + 1) / threads;
    workers.emplace_back(check_rates, first, last, ticks_count, &sample, &tallies[t]);
  }
  for (auto& worker : workers)
    worker.join();

  Tally total;
  for (const Tally& tally : tallies) {
    total.checked += tally.checked;
    total.mismatches += tally.mismatches;
  }
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

  // a short loop must not pass as a full one
  const uint64_t expected = uint64_t(rates) * (ticks_count + sample.size());
  std::printf("refill: %u rate bits, %u token bits, every rate and tick count with ticks_over clear, "
              "%zu tick counts with it set\n",
              rate_bits, token_bits, sample.size());
  std::printf("refill: %llu of %llu input sets checked, %llu mismatches, %.1f s on %d threads\n",
              (unsigned long long)total.checked, (unsigned long long)expected,
              (unsigned long long)total.mismatches, seconds, threads);
  if (total.checked != expected) {
    std::printf("FAIL  refill: input sets checked differ from the count expected\n");
    return 2;
  }
  if (total.mismatches != 0) {
    std::printf("FAIL  refill: written product differs from the multiplication\n");
    return 1;
  }
  std::printf("PASS  refill: written product equals the multiplication at every input\n");
  return 0;
}
